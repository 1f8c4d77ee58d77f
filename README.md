# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel: it presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, a 2-bit tag per group names the line in the fast slot, and a read of a slow line swaps it into the fast slot while an ordering tracker keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz with seven SRAM macros, taken here from RTL to GDS. It is **not signed off**: the last whole sign-off run fails (see Status).

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (commit `485101b`, 711.45 x 142.29 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core, which a 5:1 outline of this height needs to route.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and the records in `runs/` give the reports behind them. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs pass | sign-off bench, `signoff-2354134` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | bench `workload`, `signoff-2354134` |
| Write and read line rate on remap hits | one line per 2 cycles | 2.00 cycles per line each | bench `workload`, `signoff-2354134` |
| Rate switch after drain | at most 16 `clk_mc_lo` cycles | 5.55 cycles | `make check-clk-mux`, commit `8623bc3` |
| Mux output phases | at least 588 ps | 588 ps high and low | `make check-clk-mux`, commit `8623bc3` |
| Size | about 50,000 instances (ceiling 100,000) | 61,041 cells after synthesis | `signoff-2354134`; open |
| SLVT share | at most 28% of cells | 0.01% (the clock mux cells) | `make check-slvt-share`, `ci-e2c9825` |
| Outline | 5:1 at 52% utilization | 5:1, 711.45 x 142.29 um, 13.8% at the start | `place-end-control`; open |
| Routing | no violation | none (1.71 m of wire in `signoff-2354134`) | `signoff-2354134`, `route-final` |
| Setup and hold, `func_hi` and `func_lo`, SS and FF | met | met on the first routed layout: `func_hi` setup +6.6 ps at SS, hold +12.4 ps at FF; +5.7 ps and +15.6 ps in the flow's own timing after the ECO stage | `signoff-2354134`, `eco-final` |
| Setup and hold, `scan_shift` | met | hold -230 ps at SS; an ECO round in `scan_shift` mended it but broke `func_hi` setup by 732 ps, so it is left out | `signoff-2354134`, `signoff-457f1a2`; open |
| `clk_mc` insertion and skew, SS | 350 ps, 80 ps | 319 to 331 ps, 12 ps skew (placement parasitics) | `make check-clocks`, `cts-final` |
| Port registers against the mean arrival | within 59 ps | +8.0 ps worst | `make check-clocks`, `cts-final` |
| Clock slew at TT | at most 60 ps | 73.8 ps on 7 pins; the tree now aims at 45 ps, not yet judged by sign-off | `signoff-2354134`; open |
| Slew and port buffers | Liberty's 320 ps; a buffer at each switching port | 13 pins over at SS; the 12 scan outputs have no buffer | `signoff-457f1a2`; open |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | `signoff-2354134` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 20 of 20 | `signoff-2354134` |
| Scan shift | every chain shifts unchanged | 16 chains pass | `make check-scan-shift` |
| Static IR drop and power | 3% per rail | not measured: the workload failed on the netlist in `signoff-2354134`, and `signoff-457f1a2` did not reach it | open |
| DRC | no class beyond a stock block's | none beyond a stock block's (715 M6.W.2 markers in `signoff-2354134`) | `signoff-457f1a2` |
| LVS, placement, grid, crossings | pass | pass | `signoff-457f1a2` |

## Status

Closed in this state of the repository: the specification and plan, the two protocol models (`make model`), the complete RTL at full size, the self-checking testbench with its reference model, the constraints of the three modes, and the whole flow from synthesis through scan, placement, clock trees, routing, an ECO stage on extracted parasitics and the GDS merge, with equivalence of the placed netlist, sign-off's early checks, the floorplan check, the scan shift simulation and the clock check. The RTL is frozen at commit `8623bc3`: later RTL changes need a reason from a report, a review or a failing test, and coverage is part of `make ci`.

The whole sign-off has run once to its end on a routed layout (run record on the first sign-off run, commit `2354134`): both functional modes met setup and hold at every corner, the route was clean, and LVS, the grid, equivalence and the RTL checks passed. Its failures were mended in the flow, and a second whole run on the mended layout (run record on the second sign-off run) passed placement, DRC, LVS, the grid and the crossings before the stop ended it, so `runs/signoff.csv` has no row yet. That run found the ECO round in `scan_shift` breaking functional setup, and the flow now leaves it out. The remaining items stand in `signoff/pending`:

- Hold in `scan_shift` misses by up to 230 ps, because both clock trees take `scan_clk` in that mode and the functional crossings between them read as hold paths. The mode needs a scan clock of its own for each tree.
- 13 pins are over the 320 ps slew limit at SS, and the gates that hold the scan outputs low drive their ports without a buffer.
- Power, IR drop and the clock checks have not been judged on the mended layout.
- The size is about a fifth over the planned 50,000 instances. A tracker of 24 entries comes nearer, but the proof of its synthesized netlist stayed undecided, so the tracker keeps 32 entries.
- Utilization is 13.8% against 52%. The remap SRAMs cannot be reached turned a quarter, so they stand upright, and the netlist needs a core at least 140 um tall to route: about 4,800 nets cross the busiest vertical line of the core (run record on the outline for routing).

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (three mutants survive: two that the ports cannot show, by the reasoning in the testbench's hazards run, and one on the tracker's slot reference that no test reaches yet), the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `eco`, `final` (DEF, database and GDS), `signoff` (the whole run, recorded), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist and SDC), `eqcheck`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone.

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
| `runs/` | the table of runs and the records of the runs that decided something |

The bench runs are `workload`, `ordering`, `misses`, `backpressure`, `errors`, `rate`, `resets`, `regs`, `random` with seeds 1 to 3, and `hazards` (the protocol models' counterexamples and the hazards behind earlier surviving mutants).
