#!/usr/bin/env python3
"""Power ratios between bench runs"""

import argparse
import sys
import tomllib

RUNS = (
    ("workload", "full load", None),
    ("idle", "idle", 0.15),
    ("partial", "partial load", 0.60),
    ("half_valid", "half valid", None),
)
MINIMUM_ANNOTATED = 0.99
RESULT_KEYS = ("standard_cell_mw", "macro_mw", "macro_pin_load_mw", "macro_driven_mw", "pins", "annotated",
               "window_cycles")


def read_result(path):
    values = {"macros": []}
    with open(path) as stream:
        for line in stream:
            key, _, rest = line.strip().partition(" ")
            if key == "macro":
                name, master, *powers = rest.split()
                values["macros"].append((name, master, [float(power) for power in powers]))
            else:
                values[key] = rest
    return values


def read_assumed(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    return limits.get("power", {}).get("macro_mw", {})


def check_macros(macros, assumed, source):
    failures = []
    if not macros:
        failures.append("the design has no SRAM macro")
    for master in sorted({master for _, master, _ in macros}):
        if master not in assumed:
            failures.append(f"{source} assumes no power for {master}")
    return failures


def report_failures(failures):
    for failure in failures:
        print(f"power ratios: FAIL {failure}")
    print("power ratios: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding inputs.result and RUN.result for each run")
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw assumes each macro's power")
    parser.add_argument("--macros-only", action="store_true", help="check the macros of inputs.result and stop")
    args = parser.parse_args()

    try:
        assumed = read_assumed(args.limits)
        inputs = read_result(f"{args.folder}/inputs.result")
    except (OSError, tomllib.TOMLDecodeError) as error:
        return report_failures([str(error)])
    failures = check_macros(inputs["macros"], assumed, args.limits)
    if failures:
        return report_failures(failures)
    masters = sorted({master for _, master, _ in inputs["macros"]})
    assumed_text = ", ".join(f"{master} {assumed[master]} mW" for master in masters)
    print(f"power ratios: {len(inputs['macros'])} SRAM macros, each assumed at {assumed_text} ({args.limits})")
    if args.macros_only:
        return 0

    # Results of the runs
    results = {}
    macro_names = sorted(name for name, _, _ in inputs["macros"])
    for run, _, _ in RUNS:
        try:
            results[run] = read_result(f"{args.folder}/{run}.result")
        except OSError as error:
            failures.append(f"{run}: no result ({error.strerror})")
            continue
        values = results[run]
        for key in RESULT_KEYS:
            if key not in values:
                failures.append(f"{run}: result has no {key}")
        if "pins" in values and "annotated" in values:
            share = int(values["annotated"]) / max(int(values["pins"]), 1)
            if share < MINIMUM_ANNOTATED:
                failures.append(f"{run}: {values['annotated']} of {values['pins']} pins annotated, "
                                f"under {100 * MINIMUM_ANNOTATED:.0f}%")
        if sorted(name for name, _, _ in values["macros"]) != macro_names:
            failures.append(f"{run}: the macros differ from those of the design")
        if values.get("parasitics") != inputs.get("parasitics"):
            failures.append(f"{run}: parasitics differ from those checked at the start")
    if failures:
        return report_failures(failures)

    full = float(results["workload"]["standard_cell_mw"])
    if full <= 0:
        return report_failures(["the full-load standard-cell power is not positive"])

    # Standard-cell ratios
    print(f"power ratios: typical corner, parasitics {inputs['parasitics']}")
    print(f"power ratios: {'run':13s} {'window, clk cycles':26s} {'cells mW':>9s} {'of full':>8s} {'limit':>7s} "
          f"{'macro pins mW':>14s} {'macros mW':>10s}")
    for run, label, limit in RUNS:
        values = results[run]
        power = float(values["standard_cell_mw"])
        share = power / full
        window = f"{values['window_first']} to {values['window_last']} ({values['window_cycles']})"
        limit_text = f"{100 * limit:.0f}%" if limit is not None else ("-" if run == "workload" else "info")
        print(f"power ratios: {label:13s} {window:26s} {power:9.3f} {100 * share:7.1f}% {limit_text:>7s} "
              f"{float(values['macro_pin_load_mw']):14.3f} {float(values['macro_mw']):10.3f}")
        if limit is not None and share > limit:
            failures.append(f"{label}: standard-cell power {100 * share:.1f}% of full load, over {100 * limit:.0f}%")
    print("power ratios: macro pins is the part of the cells' power that charges the macros' input pins, "
          "and macros is the macros' power, both estimates from the typical-only SRAM views")

    # Full load with and without the macros
    workload = results["workload"]
    pin_loads = float(workload["macro_pin_load_mw"])
    driven = float(workload["macro_driven_mw"])
    own_by_views = sum(powers[1] + powers[3] for _, _, powers in workload["macros"])
    own_assumed = sum(assumed[master] for _, master, _ in workload["macros"])
    with_assumed = full + driven + own_assumed
    with_views = full + driven + own_by_views
    rows = (
        ("standard cells, without the macros", full, "measured"),
        ("  of which the macros' input pins", pin_loads, "estimate"),
        ("nets that the macros drive", driven, "measured"),
        (f"{len(workload['macros'])} macros at the assumed power", own_assumed, "assumed"),
        ("with the macros", with_assumed, "estimate"),
        ("macros by the typical-only views", own_by_views, "estimate"),
        ("with the macros by the views", with_views, "estimate"),
    )
    print("power ratios: full load in mW, with and without the SRAM macros")
    for label, power, basis in rows:
        print(f"power ratios:   {label:40s} {power:9.3f}  {basis}")
    print("power ratios: with the macros, each macro's own power is the assumed figure in place of the views' "
          "internal and leakage power, so both totals are estimates")

    # Each macro's own power by the views
    print("power ratios: each macro's own power in mW (internal and leakage), an estimate from the typical-only "
          "SRAM views")
    print("power ratios:   " + f"{'macro':40s}" + "".join(f"{label:>14s}" for _, label, _ in RUNS))
    for name in macro_names:
        row = []
        for run, _, _ in RUNS:
            powers = {macro: values for macro, _, values in results[run]["macros"]}[name]
            row.append(f"{powers[1] + powers[3]:14.3f}")
        print("power ratios:   " + f"{name:40s}" + "".join(row))

    for failure in failures:
        print(f"power ratios: FAIL {failure}")
    print(f"power ratios: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
