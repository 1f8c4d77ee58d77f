# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel: it presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, a 2-bit tag per group names the line in the fast slot, and a read of a slow line swaps it into the fast slot while an ordering tracker keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz with seven SRAM macros, taken here from RTL to GDS. It is **not signed off**: the last whole sign-off run fails (see Status).

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (the layout of commit `cb92831`, which the flow of commit `f8785f2` rebuilds byte for byte, 711.45 x 142.29 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core, which a 5:1 outline of this height needs to route.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and the records in `runs/` give the reports behind them. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 18 of 18 items pass | sign-off bench, `signoff-cb92831` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | bench `workload`, `signoff-cb92831` |
| Write and read line rate on remap hits | one line per 2 cycles | 2 cycles per line each | bench `workload`, `signoff-cb92831` |
| Rate switch after drain | at most 16 `clk_mc_lo` cycles | 5.55 cycles | `make check-clk-mux`, commit `8623bc3` |
| Mux output phases | at least 588 ps | 588 ps high and low | `make check-clk-mux`, commit `8623bc3` |
| Size | about 50,000 instances (ceiling 100,000) | 61,047 cells after synthesis (60,541 by sign-off's count, buffers and ties aside) | `signoff-cb92831`; open |
| SLVT share | at most 28% of cells | 0.01% (the clock mux cells) | `make check-slvt-share`, `ci-e2c9825` |
| Outline | 5:1 at 52% utilization | 5:1, 711.45 x 142.29 um, 13.8% at the start | `place-end-control`; open |
| Routing | no violation | none: 0 violations, 0 shorts, 0 opens, 1.70 m of wire | `signoff-cb92831`, `route-cb92831` |
| Setup and hold, `func_hi` and `func_lo`, SS and FF | met | met at SS, TT and FF: `func_hi` setup +5.55 ps at SS, hold +15.09 ps at FF; `func_lo` setup +211.4 ps; +0.7 ps and +15.5 ps in the flow's own timing after the ECO stage | `signoff-cb92831`, `eco-cb92831` |
| Setup and hold, `scan_shift` | met | met at SS, TT and FF, with a scan clock for each tree | `signoff-cb92831` |
| Constraints of `scan_shift` | every port timed for setup and hold; every exception matches a path | 893 inputs have setup and no hold in shift; 1 of 32 exceptions matches no path | `signoff-cb92831`; open |
| `clk_mc` insertion and skew, SS | 350 ps, 80 ps | 290.0 to 323.7 ps, 33.7 ps skew on the routed layout | `make check-clocks` on the final layout of commit `cb92831` |
| Port registers against the mean arrival | within 59 ps | +15.2 ps worst (12.7 ps by sign-off's count) | `make check-clocks` on the final layout of commit `cb92831`; `signoff-cb92831` |
| Clock slew at TT | at most 60 ps | 32.1 ps, 0 of 12,880 pins over | `signoff-cb92831` |
| Slew and port buffers | Liberty's 320 ps; a buffer at each switching port | every port has its buffer; 6 pins over at SS, all on the scan outputs (worst 415 ps) | `signoff-cb92831`; open |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | `signoff-cb92831` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 20 of 20 | `signoff-cb92831` |
| Scan shift | every chain shifts unchanged | 16 chains pass on the final netlist | `make check-scan-shift` on the final netlist of commit `cb92831` |
| Static IR drop and power | 3% per rail | 2.70% on VDD, 2.64% on VSS; 69.3 mW on the workload at TT | `signoff-cb92831` |
| DRC | no class beyond a stock block's | pass (258 rules) | `signoff-cb92831` |
| LVS, placement, grid, crossings, clocks, macros | pass | pass | `signoff-cb92831` |

## Status

Closed in this state of the repository: the specification and plan, the two protocol models (`make model`), the complete RTL at full size, the self-checking testbench with its reference model, the constraints of the three modes, and the whole flow from synthesis through scan, placement, clock trees, routing, an ECO stage on extracted parasitics and the GDS merge, with equivalence of the placed netlist, sign-off's early checks, the floorplan check, the scan shift simulation and the clock check. The RTL is frozen at commit `8623bc3`: later RTL changes need a reason from a report, a review or a failing test, and coverage is part of `make ci`.

The last whole sign-off run, recorded in `runs/signoff.csv`, is `signoff-cb92831` on the routed layout of commit `cb92831` (run record on the third sign-off run). It ends SIGNOFF FAIL with 24 checks passed: every mode met setup and hold at SS, TT and FF, the route is clean, and DRC, LVS, the grid, placement, crossings, clocks, power, IR drop, equivalence, the bench, gate-level simulation, coverage and mutants passed. The flow of commit `f8785f2` rebuilds that layout byte for byte. What failed stands in `signoff/pending`:

- electrical: 6 pins over the 320 ps slew limit at SS, all on the scan outputs. Those nets are constant in the functional modes, so the ECO round in `func_hi` shrinks their drivers. Holding them as placed mended the 6 pins but moved the shrinking to the `scan_en` tree (14 pins at 340 ps by a sign-off run of `electrical` and `slack`), and holding the test trees as well made setup or slew worse, so the flow stays as in the recorded run. The flow's mode report now reads the limits with `test_mode` and `scan_en` freed and names the same pins as sign-off.
- constrained: in `scan_shift` the hold of every scan flop's D pin is left out, from ports too, so 893 inputs have setup and no hold in that mode. Timed from the ports, shift hold at D would miss by 4.2 ps in the flow's timing.
- exceptions: 1 of the 32 exceptions, the hold false path in `scan_shift` from `scan_clk_mc` to the `clk_fab` tree's registers outside the chains, matches no path. The early run in `make ci` finds this and the port hold failure as well, and lists them under rows of its own.
- The run also failed on three pending rows under which nothing failed any more (hold and output hold in `scan_shift`, and the record); they are removed.
- The size is about a fifth over the planned 50,000 instances. A tracker of 24 entries comes nearer, but the proof of its synthesized netlist stayed undecided, so the tracker keeps 32 entries.
- Utilization is 13.8% against 52%. The remap SRAMs cannot be reached turned a quarter, so they stand upright, and the netlist needs a core at least 140 um tall to route: about 4,800 nets cross the busiest vertical line of the core (run record on the outline for routing).

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (three mutants survive: two that the ports cannot show, by the reasoning in the testbench's hazards run, and one on the tracker's slot reference that no test reaches yet), the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `eco`, `final` (DEF, database and GDS), `signoff` (the whole run, recorded), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist and SDC), `eqcheck`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone. `make check-scan-shift SCAN_NETLIST=build/flow/final/offing_rse.v` and `make check-clocks CLOCK_DB=build/flow/final/offing_rse.odb` run those checks on the final layout. The whole sign-off took 4 h 0 min in `signoff-cb92831` and needs up to about 36 GB.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model and the macro models |
| `tests/` | the project's own checks and their inputs (`tests/cases/`) |
| `model/` | the Murphi protocol models |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's check scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the microarchitecture, the models, the design review and the integration notes |
| `runs/` | the table of runs, the records of the runs that decided something, and `signoff.csv`, which `make signoff` writes (sign-off's record of its figures) |

The bench runs are `workload`, `ordering`, `misses`, `backpressure`, `errors`, `rate`, `resets`, `regs`, `random` with seeds 1 to 3, and `hazards` (the protocol models' counterexamples and the hazards behind earlier surviving mutants).
