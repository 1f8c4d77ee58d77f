# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel: it presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, a 2-bit tag per group names the line in the fast slot, and a read of a slow line swaps it into the fast slot while an ordering tracker keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz with seven SRAM macros, taken here from RTL to GDS. It is **not signed off**: the last whole sign-off run fails (see Status).

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (the layout of commit `6df3c66`, 635.85 x 127.17 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle and east of the core. The west third of the core holds little logic, since the placer packs the cells towards their pins' mean and the core height, not the cell area, sets the outline.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and the records in `runs/` give the reports behind them. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates. FLOW marks the flow's own timing on extracted parasitics after the ECO stage of commit `6df3c66` (run `eco-6df3c66`); the last whole sign-off run is named where it gives the figure.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 18 of 18 items pass | sign-off bench, commit `c19bc56` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | bench `workload`, commit `c19bc56` |
| Write and read line rate on remap hits | one line per 2 cycles | 2 cycles per line each | bench `workload`, commit `c19bc56` |
| Rate switch after drain | at most 16 `clk_mc_lo` cycles | 5.55 cycles | `make check-clk-mux`, commit `8623bc3` |
| Mux output phases | at least 588 ps | 588 ps high and low | `make check-clk-mux`, commit `8623bc3` |
| Size | about 50,000 instances (ceiling 100,000) | 48,387 cells after synthesis, with 418 clock gates on the register banks and a tracker of 24 entries | synthesis, commit `623d050` |
| SLVT share | at most 28% of cells | 0.87% (the clock gates and the clock mux cells) | `make check-slvt-share`, commit `623d050` |
| Outline | 5:1 at 52% utilization | 5:1, 635.85 x 127.17 um (80,861 um2 against the goal of 27,200), 16.0% at the start | `place-gated-125`; open |
| Routing | no violation | 0 violations after the ECO stage | FLOW, `eco-6df3c66` |
| Setup and hold, `func_hi` and `func_lo`, SS and FF | met | FLOW: `func_hi` setup +6.0 ps, hold +11.0 ps; `func_lo` setup +211.0 ps, hold +11.0 ps | `eco-6df3c66` |
| Setup and hold, `scan_shift` | met | FLOW: hold +10.1 ps, every port and register timed for hold but the clk_mc scan flops' D pins from the clk_fab tree | `eco-6df3c66` |
| Slew and load limits | Liberty's 320 ps; a buffer at each switching port | FLOW: none over in any mode, nor with the case analysis of `test_mode` and `scan_en` removed | `eco-6df3c66` |
| `clk_mc` insertion and skew, SS | 350 ps, 80 ps | 288.8 to 350.0 ps, 61.2 ps of skew, on the final layout with placement parasitics: insertion misses by less than 0.1 ps in `func_hi` | `make check-clocks` on the final layout of commit `6df3c66`; open |
| Port registers against the mean arrival | within 59 ps | +36.9 ps worst at SS | `make check-clocks` on the final layout of commit `6df3c66` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off coverage, commit `c19bc56` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 20 of 20 | sign-off mutants, commit `c19bc56` |
| Scan shift | every chain shifts unchanged | 16 chains pass on the final netlist | `make check-scan-shift` on the final netlist of commit `6df3c66` |
| Equivalence | the layout netlist equals the RTL | equivalent in both proofs (RTL to synthesized netlist, synthesized to placed) | `make eqcheck`, commit `7b657be` |

The last whole sign-off run, `signoff-f0c5f85` on the routed layout of commit `6df3c66` (run record on the fourth sign-off run), gives these:

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Setup and hold, every mode, SS, TT and FF | met | met: `func_hi` setup +24.5 ps at SS, hold +10.6 ps at FF; `func_lo` setup +205.0 ps; `scan_shift` hold +10.6 ps at FF | `signoff-f0c5f85` |
| Constraints | every port timed for setup and hold; every exception matches a path | pass: 31 exceptions, 9,503 of 81,414 endpoints excepted (22,190 before) | `signoff-f0c5f85` |
| Clock slew at TT, port skew | 60 ps; 58.8 ps at SS | 31.4 ps; 35.1 ps | `signoff-f0c5f85` |
| Slew, load and port buffers | Liberty's 320 ps; a buffer at each switching port | no pin over; one port, `slow_rsp_valid`, meets logic with no buffer | `signoff-f0c5f85`; every port buffered on the layout of commit `bc223c1` (`signoff-bc223c1-timing`) |
| Static IR drop and power | 3% per rail | 2.73% on VDD, 2.58% on VSS; 68.0 mW on the workload at TT | `signoff-f0c5f85` |
| DRC, LVS, routing, grid, placement, crossings, clocks, macros | pass | pass | `signoff-f0c5f85` |
| Die area goal | at most 27,200 um2 | 80,861 um2 | `signoff-f0c5f85`; open |

## Status

Closed in this state of the repository: the specification and plan, the two protocol models (`make model`), the complete RTL at full size, the self-checking testbench with its reference model, the constraints of the three modes, and the whole flow from synthesis through scan, placement, clock trees, routing, an ECO stage on extracted parasitics and the GDS merge, with equivalence of the placed netlist, sign-off's early checks, the floorplan check, the scan shift simulation and the clock check.

The revision after the first full pass (the plan's section of that name, and the design review's rows F1 to F6 and R20 to R25) changed the RTL, which was frozen at commit `8623bc3` until then. The register banks whose enable comes from a register now take their clock through 418 clock gates, the tracker has 24 entries with a defined outcome at every unused entry code, and synthesis gives 48,387 cells against 61,054. The trees behind the gates are built ahead of the main trees, and the least core height that routes fell from 140 to 125 um. In `scan_shift` every port and register is now timed for hold, but the clk_mc scan flops' D pins from the clk_fab tree, and the ECO stage repairs shift ahead of `func_hi` with `scan_en` free. The surviving mutant on the tracker's slot reference is killed by a new case of the `hazards` run.

The last whole sign-off run, recorded in `runs/signoff.csv`, is `signoff-f0c5f85` on the routed layout of commit `6df3c66`. It ends SIGNOFF FAIL with 26 checks passed. Every mode met setup and hold at SS, TT and FF, every port is timed for hold in `scan_shift`, every exception matches a path, and no pin is over the slew limit. It failed on one port, `slow_rsp_valid`, whose port buffer setup repair took out in the clock tree stage, and the die area goal stays open on its pending row. Since commit `bc223c1` the ECO stage gives such a port its buffer again; that layout has had sign-off's electrical and slack checks only, and both pass (run `signoff-bc223c1-timing`: `func_hi` setup +25.0 ps at SS, hold +10.6 ps at FF, every port buffered).

Open:

- A whole sign-off run on the layout of commit `bc223c1`, which a clean rebuild gives byte for byte.
- The outline. The die is 80,861 um2 against the goal of 27,200 (signoff/pending). The turned remap SRAMs' pins could not be reached clean in a second attempt either (run record on the second attempt at the turned remap SRAM pins), so they stand upright, and the clock-gated netlist puts about 6,800 nets across the middle of the 94 um core that they allow, against about 4,300 horizontal tracks. Byte slices of the datapath and a block of the lookup and ordering logic beside the SRAMs raised that count (run record on recovering the outline), and one line buffer to each quarter raised it too, so neither was kept.
- The `clk_mc` insertion on the final layout of commit `6df3c66` reaches 350.0 ps at SS in `func_hi` by the clock check with placement parasitics, over the 350 ps limit by less than 0.1 ps, so `make check-clocks` fails there. The check was not run with extracted parasitics.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (two mutants survive, which the ports cannot show, by the reasoning in the testbench's hazards run), the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `eco`, `final` (DEF, database and GDS), `signoff` (the whole run, recorded), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist and SDC), `eqcheck`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone. `make check-scan-shift SCAN_NETLIST=build/flow/final/offing_rse.v` and `make check-clocks CLOCK_DB=build/flow/final/offing_rse.odb` run those checks on the final layout. The whole sign-off took 2 h 17 min in `signoff-f0c5f85` and needs up to about 36 GB.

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
