# SXE frame extrapolation engine

`sxe` is the stereo-shared frame extrapolation engine of a headset display
SoC, hardened as one flat ASAP7 block for 1.0625 GHz (941 ps). It takes the
rendered left-eye frame, the previous right-eye output and a motion and
disparity field in bands of 16 by 256 pixels, and produces both eyes' frames
for display time on two AXI4-Stream outputs. It holds three pixel lanes, nine
single-port SRAM macros, explicit clock gates on every pipeline stage and full
scan.

![Final layout of run r08, cells only](runs/r08_route.png)

The design is **not signed off**. The RTL is frozen (see below), CI passes,
and one layout has been taken to GDS and through a whole `signoff` run in
both modes (run r08): DRC, LVS, IR drop, equivalence, crossings, power and
23 groups in all passed, and rtl, structure, slack, clocks, electrical and
record failed. Each miss, its cause and what has been done about it stand in
`runs/r08_route.rst` and `signoff/pending`. Run r10 rebuilt the clock tree
(SLVT buffers, ICGx4 gates, root at the pin) and the scan enable tree that
r08's misses called for, and is the layout now being routed.

## RTL freeze and outline

The RTL is frozen; the specification lists the one later change and its
reason. The outline that 54% starting utilization gives is fixed as a
target: die 250.56 by 157.68 um (39,508.3 um2), core 246.24 by 153.36 um
(37,763.4 um2), 53.3% at the start.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput, reference workload | at least 1.6 pixels a cycle | 2.14 | bench `workload`, signoff `bench` |
| First output beat after a band's last input beat | at most 22 cycles | 20 | bench `workload` |
| Standard cells | about 50,000 (sign-off `size` ceiling 1.5 times the plan) | 61,896 synthesized, 69,812 final (r08) | r08 |
| Setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | no violation | -36.1 ps extracted (r08); -2.9 ps at global route (r10) | r08, r10 |
| Hold at FF, 8 ps uncertainty | no violation | +4.1 ps extracted (r08); -19.4 ps at global route (r10) | r08, r10 |
| Clock insertion delay, SS | at most 350 ps (`clk`), 420 ps (`ctl_clk`) | 511.6 and 481.0 ps extracted, RVT tree (r08, missed); 346.4 and 310.6 ps with placement wires, SLVT tree (r10) | r08, r10, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps (signoff `clocks`) | 140.8 ps, 147 pins over (r08) | r08 |
| Utilization at the start | 54% | 53.3%, core 246.24 by 153.36 um | r07, r10 |
| SLVT share of cells | at most 28% | 10.5% final (r08) | r08, `make cell-check` |
| Flops behind clock gates | at least 90% | 98.4% final (r08) | r08, `make cell-check` |
| Scan chains | at most 500 flops each | 32 chains, longest 248, every chain shifted in simulation (r08) | r08, `make scan-check` |
| Static IR drop | at most 3% a rail | 1.60% VDD, 2.15% VSS | r08, signoff `ir` |
| Power at full load | reported, no target | 62.3 mW at TT, macros as estimates | r08, signoff `power` |
| Idle and partial-load power | at most 15% and 60% of full load | 8.8% and 55.1% of 20.24 mW, extracted, with the clock tree; 79.9% with sources valid in half the cycles at random (information) | r08, `make power-check` |
| DRC, LVS | clean | clean | r08, signoff `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches, mutant bars | 100% lines and branches; mutants passed | signoff `coverage`, `mutants` |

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
| `make eco` | the timing ECO on the routed database, then fill, final report and GDS again as variant `eco` |
| `make clock-trial` | a scratch clock tree on the placed database, with the registers' arrival at the slow corner |
| `make picture`, `final-picture` | the placed or final layout's cells as a PNG |
| `make signoff` | rebuilds from the sources through GDS and the ECO, runs the whole `signoff` on the ECO's layout, the views and the project's own checks (hours, outside CI) |
| `make scan-check`, `cell-check`, `power-check`, `clock-report`, `floorplan-check`, `x-check` | the project's own measurements of what `signoff` does not judge: chains and the shift simulation, SLVT and gated shares, power ratios, clock insertion and skew, utilization, and the four-state reset run |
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
