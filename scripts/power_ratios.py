#!/usr/bin/env python3
"""Power ratios between bench runs"""

import argparse
import sys

RUNS = (
    ("workload", "full load", None),
    ("idle", "idle", 0.15),
    ("partial", "partial load", 0.60),
    ("half_valid", "half valid", None),
)
MINIMUM_ANNOTATED = 0.99


def read_result(path):
    values = {"macros": []}
    with open(path) as stream:
        for line in stream:
            key, _, rest = line.strip().partition(" ")
            if key == "macro":
                name, master, power = rest.split()
                values["macros"].append((name, master, float(power)))
            else:
                values[key] = rest
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding RUN.result for each run")
    args = parser.parse_args()

    failures = []
    results = {}
    for run, _, _ in RUNS:
        try:
            results[run] = read_result(f"{args.folder}/{run}.result")
        except OSError as error:
            failures.append(f"{run}: no result ({error.strerror})")
            continue
        values = results[run]
        for key in ("standard_cell_mw", "macro_mw", "pins", "annotated", "window_cycles"):
            if key not in values:
                failures.append(f"{run}: result has no {key}")
        if "pins" in values and "annotated" in values:
            share = int(values["annotated"]) / max(int(values["pins"]), 1)
            if share < MINIMUM_ANNOTATED:
                failures.append(f"{run}: {values['annotated']} of {values['pins']} pins annotated, "
                                f"under {100 * MINIMUM_ANNOTATED:.0f}%")

    if failures:
        for failure in failures:
            print(f"power ratios: FAIL {failure}")
        print("power ratios: FAIL")
        return 1

    full = float(results["workload"]["standard_cell_mw"])
    if full <= 0:
        print("power ratios: FAIL the full-load standard-cell power is not positive")
        return 1

    print(f"power ratios: typical corner, parasitics from {results['workload']['parasitics']}")
    print(f"power ratios: {'run':13s} {'window, clk cycles':26s} {'cells mW':>9s} {'of full':>8s} {'limit':>7s} "
          f"{'macros mW':>10s}")
    for run, label, limit in RUNS:
        values = results[run]
        power = float(values["standard_cell_mw"])
        share = power / full
        window = f"{values['window_first']} to {values['window_last']} ({values['window_cycles']})"
        limit_text = f"{100 * limit:.0f}%" if limit is not None else ("-" if run == "workload" else "info")
        print(f"power ratios: {label:13s} {window:26s} {power:9.3f} {100 * share:7.1f}% {limit_text:>7s} "
              f"{float(values['macro_mw']):10.3f}")
        if limit is not None and share > limit:
            failures.append(f"{label}: standard-cell power {100 * share:.1f}% of full load, over {100 * limit:.0f}%")
        if values.get("parasitics") != results["workload"].get("parasitics"):
            failures.append(f"{label}: parasitics differ from the full-load run")

    # Macros apart, on typical-only views
    print("power ratios: macro power in mW, an estimate from the typical-only SRAM views")
    names = [name for name, _, _ in results["workload"]["macros"]]
    print("power ratios:   " + f"{'macro':40s}" + "".join(f"{label:>14s}" for _, label, _ in RUNS))
    for name in names:
        row = []
        for run, _, _ in RUNS:
            powers = {macro: power for macro, _, power in results[run]["macros"]}
            row.append(f"{powers.get(name, float('nan')):14.3f}")
        print("power ratios:   " + f"{name:40s}" + "".join(row))

    for failure in failures:
        print(f"power ratios: FAIL {failure}")
    print(f"power ratios: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
