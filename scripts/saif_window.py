#!/usr/bin/env python3
"""SAIF window extraction"""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("out")
    parser.add_argument("--scope", required=True, help="instance path of the design, divided by /")
    parser.add_argument("--start-ps", type=int, required=True, help="time at which the dump began")
    args = parser.parse_args()

    scope = args.scope.split("/")
    path = []
    end_ps = None
    nets = 0
    instances = 0
    kept = []

    # Keep the design's subtree, with durations counted from the dump's start.
    # The writer gives T1 and TC from the dump's start, and DURATION and T0
    # from time zero.
    with open(args.saif) as stream:
        for raw in stream:
            line = raw.strip()
            match = DURATION_LINE.match(line)
            if match:
                end_ps = int(match.group(1))
                continue
            if line.startswith("(INSTANCE "):
                path.append(line.split(None, 1)[1])
                if path[:len(scope)] == scope and len(path) > len(scope):
                    kept.append(" " * len(path) + line)
                    instances += 1
                continue
            if line == "(NET":
                path.append("(NET")
                if path[:len(scope)] == scope:
                    kept.append(" " * len(path) + line)
                continue
            if line == ")":
                if path and path[:len(scope)] == scope and len(path) > len(scope):
                    kept.append(" " * len(path) + line)
                if path:
                    path.pop()
                continue
            match = NET_LINE.match(line)
            if match and path[:len(scope)] == scope:
                if end_ps is None:
                    sys.exit("saif window: no DURATION ahead of the nets")
                duration = end_ps - args.start_ps
                name = match.group(1)
                high, high_z, unknown, toggles = (int(match.group(k)) for k in (3, 4, 5, 7))
                low = duration - high - high_z - unknown
                if low < 0:
                    sys.exit(f"saif window: {name} is high for {high} ps of a {duration} ps window")
                kept.append(" " * (len(path) + 1) + f"({name} (T0 {low}) (T1 {high}) (TZ {high_z}) (TX {unknown}) "
                            f"(TB {match.group(6)}) (TC {toggles}))")
                nets += 1

    if end_ps is None or nets == 0:
        sys.exit(f"saif window: scope {args.scope} not found in {args.saif}")
    duration = end_ps - args.start_ps
    if duration <= 0:
        sys.exit(f"saif window: the dump ends at {end_ps} ps, before its start at {args.start_ps} ps")

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"Verilator\")\n")
        out.write("(DIVIDER / )\n(TIMESCALE 1ps)\n")
        out.write(f"(DURATION {duration})\n")
        out.write(f"(INSTANCE {scope[-1]}\n")
        for line in kept:
            out.write(line + "\n")
        out.write(")\n)\n")
    print(f"saif window: {nets} nets in {instances + 1} instances over {duration / 1000.0:.3f} ns, {args.out}")


if __name__ == "__main__":
    main()
