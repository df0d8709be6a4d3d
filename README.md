# SXE frame extrapolation engine

`sxe` is the stereo-shared frame extrapolation engine of a headset display
SoC, hardened as one flat ASAP7 block for 1.0625 GHz (941 ps). It takes the
rendered left-eye frame, the previous right-eye output and a motion and
disparity field in bands of 16 by 256 pixels, and produces both eyes' frames
for display time on two AXI4-Stream outputs. It holds three pixel lanes, nine
single-port SRAM macros, explicit clock gates on every pipeline stage and full
scan.

![Final layout of run r10, cells only](runs/r10_route.png)

The design is **not signed off**. The RTL is frozen (see below), CI passes,
and two layouts have been taken to GDS and through a whole `signoff` run in
both modes. The current one, run r10 (SLVT clock tree with ICGx4 gates, root
at the pin, a scan enable tree), passed 24 groups, DRC, LVS, IR drop,
equivalence, crossings, gate-level simulation and power among them, with
setup met at SS (+1.0 ps). Open: hold -11.8 ps at FF on 4 endpoints,
clock-pin slew and `clk` insertion on leaf clock nets that global routing
takes round the macros, and the scan enable trunk's slew, all on the
pending list; the last run's one failed check was the pending row for the
figures record, which that run wrote and which is now removed. The scripted timing ECO did not yet work on the routed database.
Each open item, its figure and cause stand in `signoff/pending` and
`runs/r10_clock_tree.rst`.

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
| Standard cells | about 50,000 (sign-off `size` ceiling 1.5 times the plan) | 60,322 synthesized, 67,651 final | r10 |
| Setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | no violation | +1.0 ps, extracted | r10, signoff `slack` |
| Hold at FF, 8 ps uncertainty | no violation | -11.8 ps on 4 endpoints, extracted (missed) | r10, signoff `slack` |
| Clock insertion delay, SS | at most 350 ps (`clk`), 420 ps (`ctl_clk`) | `clk` 406.3 ps at most, 302.4 mean (missed); `ctl_clk` 314.6 ps | r10, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps (signoff `clocks`) | 248.1 ps, 181 of 8,166 pins over (missed) | r10, signoff `clocks` |
| Utilization at the start | 54% | 53.4%, core 246.24 by 153.36 um | r10, `make floorplan-check` |
| SLVT share of cells | at most 28% | 11.8% | r10, `make cell-check` |
| Flops behind clock gates | at least 90% | 98.4% | r10, `make cell-check` |
| Scan chains | at most 500 flops each | 32 chains, longest 260, every chain shifted in simulation of the final netlist | r10, `make scan-check` |
| Static IR drop | at most 3% a rail | VDD 1.97%, VSS 2.19% | r10, signoff `ir` |
| Power at full load | reported, no target | 65.9 mW at TT, macros as estimates | r10, signoff `power` |
| Idle and partial-load power | at most 15% and 60% of full load | 11.1% and 56.3% of 23.39 mW, extracted; 80.4% with sources valid in half the cycles at random (information) | r10, `make power-check` |
| DRC, LVS | clean | clean | r10, signoff `drc`, `lvs` |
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
