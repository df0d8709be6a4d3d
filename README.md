# SXE frame extrapolation engine

`sxe` is the stereo-shared frame extrapolation engine of a headset display
SoC, hardened as one flat ASAP7 block for 1.0625 GHz (941 ps). It takes the
rendered left-eye frame, the previous right-eye output and a motion and
disparity field in bands of 16 by 256 pixels, and produces both eyes' frames
for display time on two AXI4-Stream outputs. It holds three pixel lanes, nine
single-port SRAM macros, explicit clock gates on every pipeline stage and full
scan.

![Placed layout, run r07](runs/r07_place.png)

The design is **not signed off**. The RTL, bench and constraints pass the
checks that CI runs, and the layout has reached global routing with no
overflow (run r08). Clock insertion is well over its cap, detailed routing
has not completed, and no whole `signoff` run has been made yet. The open
items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput, reference workload | at least 1.6 pixels a cycle | 2.14 | bench `workload`, signoff `bench` |
| First output beat after a band's last input beat | at most 22 cycles | 20 | bench `workload` |
| Standard cells | about 50,000 (sign-off ceiling 150,000 synthesized) | 60,331 synthesized, 60,369 placed | r07 |
| Setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | no violation | -0.2 ps at placement with ideal clocks | r07 |
| Setup after the clock tree and global route | no violation | -39.6 ps at SS | r08 |
| Hold at FF, 8 ps uncertainty | no violation | -17.0 ps after global route, on scan inputs | r08 |
| Clock insertion delay | at most 350 ps (`clk`), 420 ps (`ctl_clk`) | about 498 and 512 ps, placement wires (missed) | r08, r09 |
| Utilization at the start | 54% | 53.3% placed, core 246.24 by 153.36 um | r07 |
| SLVT share of cells | at most 28% | 9.4% placed | r07 |
| Flops behind clock gates | at least 90% | 98.3% placed | r03, `make cell-check` |
| Scan chains | at most 500 flops each | 32 chains, longest 260 | r07 |
| Static IR drop | at most 3% a rail | not yet measured | |
| Idle and partial-load power | at most 15% and 60% of full load | 3.2% and 52.4%, placement estimate without the clock tree | r03, `make power-check` |
| Coverage, mutants | 90% lines and branches, mutant bars | passed | signoff `coverage`, `mutants` |

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and the tools it drives: OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus
Verilog, and Python 3 with NumPy and pytest.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: model tests, case regeneration, bench, coverage and mutants through `signoff`, the field unit bench, the flow through global placement with its gate, `signoff --early`, the floorplan check and the four-state reset check |
| `make function` | `signoff run signoff/sxe.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan, power grid and placement under `build/flow` |
| `make final` | on through the clock tree, routing and GDS |
| `make signoff` | rebuilds from the sources through GDS, runs the whole `signoff` and the project's own checks (hours, outside CI) |
| `make scan-check`, `cell-check`, `power-check`, `clock-report` | the project's own measurements of what `signoff` does not judge |
| `make cases` | regenerate `tests/cases` from the reference model |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

## Documents

- `doc/specification.rst`: the function, phases, stall loop, resets, clocks
  and physical targets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: clocks, resets, budgets, edges, power and SRAM views
  for chip integration.
- `doc/design_review.rst`: the review table and the test or run behind each
  finding.
- `runs/index.rst`: every run that decided something.
