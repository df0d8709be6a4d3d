#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import glob
import os
import re
import subprocess
import sys

# Functions are the same at every corner, so the typical views serve
LIBERTY_PATTERNS = ("asap7sc7p5t_*_RVT_TT_*.lib*", "asap7sc7p5t_*_LVT_TT_*.lib*", "asap7sc7p5t_*_SLVT_TT_*.lib*")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--project-models", nargs="*", default=[])
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    libraries = sorted(path for pattern in LIBERTY_PATTERNS for path in glob.glob(os.path.join(library, pattern))
                       if "FAKE" not in path)
    if len(libraries) != 15:
        sys.exit(f"cell models: found {len(libraries)} typical Liberty files in {library}, expected 15")

    # Translate every cell function. Clock gates have none that Yosys reads,
    # so the project's own model stands in for them.
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {args.out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("cell models: yosys failed")

    with open(args.out) as stream:
        modelled = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    for path in args.project_models:
        with open(path) as stream:
            modelled |= set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))

    with open(args.netlist) as stream:
        used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w*)\s+\S", stream.read(), re.M))

    # Give every other clock gate of the netlist the same model
    wrappers = sorted(cell for cell in used if cell.startswith("ICG") and cell not in modelled)
    if wrappers and CLOCK_GATE_MODEL not in modelled:
        sys.exit(f"cell models: clock gates {', '.join(wrappers)} need the project's {CLOCK_GATE_MODEL} model")
    with open(args.out, "a") as out:
        for cell in wrappers:
            out.write(f"module {cell}(output GCLK, input ENA, input SE, input CLK);\n")
            out.write(f"  {CLOCK_GATE_MODEL} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n")
            out.write("endmodule\n")
    modelled |= set(wrappers)

    missing = sorted(used - modelled)
    if missing:
        sys.exit(f"cell models: no model for {', '.join(missing)}")
    print(f"cell models: {len(used)} cell types in the netlist, all modelled, {len(wrappers)} clock gate wrappers, "
          f"{args.out}")


if __name__ == "__main__":
    main()
