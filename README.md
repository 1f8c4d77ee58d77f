# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7, with seven SRAM macros, 418 clock gates on its register banks, eleven on its macro clock pins and one glitch-free mux for its memory clocks. Since release 2.0 it runs `clk_mc_hi` at 900 MHz for DDR5-7200 and still at 850 MHz, in four modes on one layout (`func_hi_7200` at 900 MHz, `func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (release 2.1, commit `da28090`, run `signoff-da28090`, 450.90 x 90.18 um as releases 1.2 and 2.0): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core. The upright SRAMs, 84 um tall, set the core height of 88 um.

**Release 2.1** is commit `da28090`, release 2.0's function, clocks, modes and footprint with the power that served nothing taken out. Every macro clock pin now passes through a clock gate in its wrapper, enabled in the cycles that access the macro, the scan clock's entry is laid with SLVT repeaters, and each host and tier data input into a gated bank gets one of the kit's delay cells in place of a chain of hold buffers (run record on the power recovery, after the first report in the run record on the power of release 2.0). Its release run `signoff-da28090` was made as `make signoff` in a clean checkout: SIGNOFF OPEN, with 28 checks passed, the power goal met (48.13 mW against 54.0 mW) and only the die area goal open, on its pending row. The block is not signed off. The same run rebuilt release 2.0's final DEF from its commit byte for byte (sha256 `94e29a5d...`, as in run `signoff-b4f4965`), and release 2.1's DEF is `66fab9a0...`. Later commits change documents and comments only.

**Release 2.0** is commit `b4f4965`, release 1.2's function with `clk_mc_hi` at 900 MHz for the DDR5-7200 speed grade, on release 1.2's footprint (run `signoff-b4f4965`, SIGNOFF OPEN on the die area goal). `make release-2.0` rebuilds it from its commit in a work tree. **Release 1.2** is commit `a4b5537`, the functional ECO of release 1.1 that added CNT_TRACKER_FULL (run `signoff-a4b5537`), and `make release-1.2` rebuilds it. **Release 1.1** is commit `1e855c2` (run `signoff-1e855c2`) and **release 1.0** commit `dc5a3cc` (run `signoff-dc5a3cc`). All four ended SIGNOFF OPEN on the die area goal, and all build from their commits.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds sign-off's figures of `signoff-da28090`. Timing and power figures rest on the kit's typical-only, abstract SRAM views, so every figure through the SRAMs is an estimate. A compiled SRAM draws far less clock energy with its enable low than these views charge, so most of the macro clock gates' saving is a property of the model.

| Target (specification) | Limit | Release 2.1 (`signoff-da28090`) | Release 2.0 (`signoff-b4f4965`) | Status |
|---|---|---|---|---|
| Power on the workload at 900 MHz, TT | at most 54.0 mW | 48.13 mW, 21.93 mW of it in the SRAMs | 64.09 mW, 36.94 mW in the SRAMs | met |
| Power over the bench's mixed traffic window (not a goal) | recorded | 50.25 mW (run `window-t4`, the release layout) | 63.16 mW (run `window-2.0`) | recorded |
| Bench on the RTL and both netlists | every run passes | 12 runs, 18 of 18 items; gate-level simulation 24 of 24 | the same | met |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | 4 cycles | met |
| Line rate on remap hits | one line per 2 cycles | 2.00 cycles per line, writes and reads, tier latencies of 20 to 28 cycles | 2.00 | met |
| Line-rate window (2 x TRACKER_DEPTH - 6 cycles of tier round trip) | stated in the specification | 42 cycles, 46.7 ns at 900 MHz (49.4 ns at 850 MHz) | the same | stated, see Status |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | at most 4.61 cycles to the new source's first edge and 5.80 to the mux's report at 850 MHz, 4.45 and 5.64 at 900 MHz (SS delays) | at most 4.45 and 5.63 cycles | met |
| Mux output phases | none under 555 ps (900 MHz) and 588 ps (850 MHz) | every phase 588 ps and 555 ps at SS; at FF one high phase 1 ps under its floor at each grade (587 and 554 ps, low phases 589 and 556 ps) | 554 and 587 ps at SS | missed by 1 ps at FF, pending |
| Size | about 50,000 instances (ceiling 100,000) | 49,118 cells after synthesis (12,440 registers), 59,784 placed | 48,928 and 61,694 | met |
| SLVT share | at most 28% of cells | 0.89% after synthesis, 2.18% routed (the clock path) | 0.87%, 2.30% | met |
| Footprint | release 2.0's outline, pins, pin layers, shapes and places, and pin order | no change against release 2.0's final DEF rebuilt in the run (sha256 `94e29a5d...`) | no change against release 1.2 | met |
| Outline | 5:1 at 52% utilization | 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200 | the same | open, pending |
| `func_hi_7200` setup at SS, TT, FF | met, with OCV and uncertainty | +44.2, +173.7, +232.5 ps | +45.5, +185.4, +249.0 ps | met |
| `func_hi` setup at SS, TT, FF | met | +71.4, +200.9, +259.7 ps | +83.6, +212.6, +276.3 ps | met |
| `func_lo` setup at SS, TT, FF | met | +277.2, +406.7, +465.5 ps | +289.4 ps at SS | met |
| `scan_shift` setup at SS, TT, FF | met | +769.3, +805.1, +824.5 ps | +755.1 ps at SS | met |
| Hold at SS, TT, FF, functional modes | met | +33.9, +16.8, +9.5 ps | +43.0, +23.4, +10.2 ps | met |
| Hold at SS, TT, FF, `scan_shift` | met | +31.3, +19.2, +9.8 ps | +10.2 ps at FF | met |
| Constraints, exceptions, slew, load, port buffers | every endpoint timed, every exception matched with its reason, Liberty's 320 ps | 34 exceptions, every one matched; no pin over the slew or load limits in any mode and corner; every switching input meets a buffer | the same | met |
| `clk_mc` insertion and skew, registers | 350 ps from the pin through the mux; 80 ps | 256.2 to 289.4 ps, 33.1 ps skew at SS; 154.7 to 178.0 ps, 23.3 ps at FF; `func_lo` 290.0 to 323.2 ps at SS | 237.5 to 269.4 ps, 31.9 ps | met |
| `clk_mc` insertion, the eleven SRAM clock pins | the same limits, with the registers | 262.7 to 277.0 ps at SS, 153.8 to 166.2 ps at FF, -6.9 to +7.4 ps from the register mean at SS; skew with the registers 33.1 ps | not reported | met |
| Port registers against the mean arrival | within 55.6 ps (900 MHz) and 59 ps (850 MHz) | +15.5 ps at SS, +10.4 ps at FF by the project's check; sign-off's port skew 13.1 ps | -12.6 and +9.3 ps | met |
| Sign-off's clock figures | clock slew 60 ps at TT | register skew 27.7 ps, port skew 13.1 ps, clock slew 28.8 ps | 28.4, 13.0, 29.3 ps | met |
| Static IR drop | 3% per rail | 0.98% on VDD, 1.06% on VSS (7.4 mV) | 1.72% on both | met |
| Hold buffers by endpoint class | counted | 1,795: 114 flop to flop, 1,225 scan inputs, 456 flop to macro, and 811 port delay cells | 4,479: 2,835, 1,109, 535 | recorded |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass, 0 router violations, 0 DRC violations | pass | met |
| Coverage | 90% of lines and branches | 99.33% of lines, 98.81% of branches | 99.33%, 98.81% | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, control 20 of 20; the survivor is listed below | 29 of 30, 20 of 20 | met |
| Scan shift, four-state reset, floorplan | every chain shifts unchanged; no control output unknown after reset; floorplan and scan targets | all 16 chains shift unchanged on the final netlist; every control output known from the first edge after a 10 ns reset; floorplan and scan targets met (`make release-checks` in the run) | pass | met |
| Equivalence | the layout netlist equals the RTL | the final netlist equals the synthesized one and the RTL (sign-off's equiv and rtl checks) | equal | met |
| Hand-off views | the views agree with the block within 2 ps | six views (`func_hi_7200`, `func_hi`, `func_lo` at SS and FF), 3,770 port arcs each, all within 2 ps (worst +1.09 ps); every LEF pin equals the DEF; the pin order unchanged by sign-off's frozen check | within 2 ps (worst +1.07 ps) | met |

### Power by group

Sign-off's instance table of each release run's power check, read by `scripts/power_groups.py` (the first report and the power recovery record give the same split for each trial). The release layout's DEF equals that of trial `gates-t4`.

| Group | Release 2.0 (mW) | Release 2.1 (mW) |
|---|---|---|
| seven macros, with the specification's 9.2 mW | 36.94 | 21.93 |
| of it, the eleven macro clock pins | 26.60 | 11.59 |
| clock tree buffers | 5.62 (990 cells) | 5.25 (865 cells) |
| bank and macro clock gates | 0.76 | 0.87 |
| registers behind a clock gate | 2.61 | 2.60 |
| registers on the free tree | 8.95 | 8.95 |
| hold buffers and port delay cells | 0.83 | 0.45 |
| the rest (logic, repair and port buffers) | 8.36 | 8.07 |
| total | 64.09 | 48.13 |

By kind (release 2.1, release 2.0 in brackets, mW): internal 26.98 (42.60), switching 11.01 (11.34), leakage 0.95 (0.95), clock 6.13 (6.39), sequential 11.56 (11.57), combinational 8.52 (9.19), macro 21.93 (36.94).

The macro clock pins' access duty over the workload, measured on the RTL (run `duty-2.0`), is 36.9% for the tag SRAM, 56.3% and 34.7% for the two location SRAMs, and 43.6% (write) and 43.8% (read) for the register files; the gate-level run gives the same within one point.

## Status

Only SIGNOFF PASS is signed off, so release 2.1 is not: in run `signoff-da28090` it ended SIGNOFF OPEN, with 28 checks passed and only the die area goal open, on its pending row. The power goal is met.

Closed in release 2.1: the first report of release 2.0's power by kind and group, with the macro pins' access duties and the release layout's hold buffers traced by class and group (run record on the power of release 2.0); one clock gate per macro clock pin in the wrappers, with `scan_en` as the test enable, placed beside the macro's pins, and the clock check holding the macro pins to the insertion and skew limits; the scan clock's entry as SLVT repeaters; one delay cell for each port into gated banks, where the kit's delay cells routed clean and passed every sign-off check; CI with the source checks and RTL checks beside the flow. No hold exception was added, and release 2.0's exception from the `clk_fab` tree stays. The tree and the banks were not changed, since the first report showed no cause there (run record on the power recovery).

Open:

- The outline. The die is 40,662 um2 against the goal of 27,200, at 32.1% utilization at the start against 52% (rows of `signoff/pending`). The upright 84 um SRAM with its halos sets the 88 um core (design review row R31), and the footprint is kept by requirement.
- The mux output phases with FF delays. One high phase at each grade is 1 ps under its floor (587 ps against 588 at 850 MHz, 554 ps against 555 at 900 MHz), because the floors are exactly half the simulated period and the simulator rounds each delay of the balanced stage to 1 ps on its own. With SS delays both grades now meet, the reverse of release 2.0. Every run with delays also fails the locked bench's rate-write latency case (7 `clk_mc` edges against 6), which counts the agents' clock, 0.8 ns late in those runs, as on releases 1.2 and 2.0 (row `rate_switch_phases`, `make check-rate-switch` in run `signoff-da28090`). No timing check fired outside the switch pauses and the synchronizers' first stages.
- The line-rate window at 900 MHz is 42 cycles of tier round trip, 46.7 ns (49.4 ns at 850 MHz). TRACKER_DEPTH cannot rise, since the locked bench's reference model fixes it at 24. No bench run of this project at a round trip at the window's edge was made.
- One mutant survives: `rse_tracker.sv` line 295, `s3_broadcast_match` held at 0. By the reasoning in the run record on the mutant proofs no port can show it, and the equivalence checker's block proofs end undecided (`make mutant-proofs` fails), so it stays a weakness.
- Weaknesses of the bench: it bounds CNT_TRACKER_FULL only from above once swaps occur, and the rate-write latency case pins a figure that the specification states but that came from the RTL. The counter unit test covers a clear in an event's cycle, which the bench cannot see.
- The clock insertion at SS rose by about 20 ps with the macro gates (289.4 ps against 269.4 ps, 323.2 ps in `func_lo` against the 350 ps limit). Its cause in the tree builder was not traced.
- `func_hi_7200` setup at SS is +44.2 ps against +45.5 ps in release 2.0, and `func_hi` +71.4 against +83.6 ps. The worst paths are port paths from `slow_cmd_ready` and `fast_cmd_ready` into the command buffers, which vary from layout to layout.
- The gated power figures rest on the kit's abstract views, which charge every clock-pin transition at 1.345 pJ. They are estimates.
- CI took 15 min 19 s from a clean clone beside the release run (run `ci-989a800`), and 15 min 57 s at commit `9cd2dd9` on a quiet machine (run `ci-9cd2dd9`).

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks of `signoff/offing_rse.toml` and the project's RTL checks (the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL at both speed grades, the register test, the counter test and the core smoke test) beside the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and then the SLVT share of the synthesized netlist. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

`make signoff` is the release run. It rebuilds release 2.0 from its commit in a work tree of its own (`make release-2.0`, for the footprint comparison), builds release 2.1 to GDS, runs the whole sign-off of `signoff/offing_rse.toml` in its four modes, recorded in `runs/signoff.csv`, and then the project's own checks on the final layout (`make release-checks`: scan shift, clocks in the three functional modes, the floorplan, the rate switch at both grades, the four-state reset, the hand-off views with their comparison, and pin order).

Flow targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `repair` (the last timing repair on extracted parasitics), `final` (DEF, database and GDS). Other targets: `worklist` (release 1.2's layout timed at 900 MHz, every short endpoint by unit and kind), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays, at each grade of `RATE_GRADES`), `check-counters`, `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model`, `model-faults` and `mutant-proofs` (the equivalence set-ups of the mutant survivor, whose block proofs end undecided, so the target fails). `scripts/run_bench.sh` builds and runs the locked bench alone. `scripts/access_duty.sh` measures each macro clock pin's access duty on the RTL workload, and `scripts/power_groups.py` splits a sign-off power check by group; `signoff/offing_rse_window.toml` takes the power over the bench's mixed traffic window, and `-D flow=FOLDER` judges a trial layout in its own build folder. Releases 1.0 (`dc5a3cc`), 1.1 (`1e855c2`), 1.2 (`a4b5537`) and 2.0 (`b4f4965`) build from their own commits. The flow takes about 7 minutes from synthesis to GDS on eight threads, and a whole sign-off about 2 h 15 min (run `signoff-da28090`), with up to about 36 GB of memory and about 10 GB of disk.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model, the macro models and the rate switch monitor, locked as release 1.2's bench |
| `tests/` | the project's own checks and their inputs (`tests/cases/`) |
| `model/` | the Murphi protocol models |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's check scripts |
| `signoff/` | the sign-off configuration, its mixed traffic window variant, the work list configuration of release 1.2 at 900 MHz, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the microarchitecture, the models, the design review and the integration notes |
| `runs/` | the table of runs, the records of the runs that decided something, and `signoff.csv`, which `make signoff` writes (sign-off's record of its figures) |

## Testbench

The bench runs are `workload`, `ordering`, `misses`, `backpressure`, `errors`, `rate`, `resets`, `regs`, `random` with seeds 1 to 3, and `hazards` (the protocol models' counterexamples and the hazards behind earlier surviving mutants).

The testbench checks CNT_TRACKER_FULL against the reference model in every counter check. The model bounds the counter's growth from the host and tier ports: it must stay 0 in a run without swaps while at most 24 requests are outstanding, and it must grow in the cycles in which at least 26 requests provably wait. The `backpressure` run holds 40 fast hits for 200 cycles, and the counter read 160 within the model's 152 to 193. At the end of the `regs` run, 26 reads held at the fast tier fill the tracker and the queue, and directed cases check the growth between two reads (the cycles between them, within one), clears while counting, `fab_rst_n` alone (the count kept), `mc_rst_n` alone (ERROR or 0 in the first access after it, and 0 in the first access that does not end with ERROR), and a rate switch down and back with the tracker full at the drain (the value after RESUME equals the value while paused). A rate-write latency case in the `rate` run checks the cycles from a RATE write to the fall of `host_req_ready`.

The `resets` run starts from an unreset block whose inputs are all driven at random for 60 ns, and applies every reset at its minimum length of 10 ns. Responses and memory contents are checked against the reference model throughout, with the two lines of a swap in flight at `mc_rst_n` taken as undefined. After every `mc_rst_n` no host response or tier command may be offered, and `host_req_ready` must stay low, until ENABLE is set.

| Case | Check |
|---|---|
| `mc_rst_n` alone from the random start, with a host read waiting in the first cycle after it | every valid and ready of the `clk_mc` side low from the assertion, and the read not accepted |
| `fab_rst_n` alone, the AHB side still in its random start | `ahb_hreadyout` low from the assertion until two to three cycles after the release, an ID read and a META_BASE write in the first cycle after it complete, and every register at its reset value |
| `mc_rst_n` alone in mid-traffic | an ID read in the first cycle after it returns the ID, or ERROR within 13 ns of the release |
| `fab_rst_n` alone in mid-traffic, with a register read in flight | traffic goes on, CTRL and META_BASE are kept, and an ID read in the first cycle after it returns the ID |
| `mc_rst_n` alone in the low bin | RATE and SOURCE_LO read 0, and a META_BASE write in the first cycle after it either lands or ends with ERROR and has no effect |
| register accesses during `mc_rst_n` | ERROR |
| both resets together in mid-traffic, and from a random state reached in mid-traffic | as for `mc_rst_n` alone, and after the random state every register at its reset value |
| `fab_rst_n` at each third of a `clk_fab` cycle of a META_BASE write | the write lands whole or not at all, and always once it has begun to cross |
| `fab_rst_n` at each third of a `clk_fab` cycle of a META_BASE read | an ID read in the first cycle after the reset returns the ID |
| `mc_rst_n` at each third of a `clk_fab` cycle of a META_BASE write | META_BASE reads 0 afterwards, and an early reset ends the write with ERROR |
| `mc_rst_n` in each `clk_mc_hi` cycle of the clock mux's change of source, to `clk_mc_lo` after a drain and back from a pause | RATE reads 0, and STATUS shows SOURCE_LO 0 and no drain, switch or pause |
| `fab_rst_n` in each `clk_mc_hi` cycle of the change of source, both ways | an access in the first cycle after the reset completes, and the switch ends paused on the bin that RATE holds |

A third of a `clk_fab` cycle is shorter than a `clk_mc_hi` cycle, so every `clk_mc` cycle of a register crossing gets a reset. The widths of the pulses at the mux output during such a reset cannot be seen at the ports, and the clock mux simulation checks them. On the RTL the random start is the state that the random inputs leave in registers that start at 0, while sign-off's gate-level runs also start from random register contents. The run cannot show a break of the rule that the next access waits for the acknowledge of an abandoned crossing, because the reset and the two to three cycles after it outlast the handshake. For the same reason it does not see a crossing that `fab_rst_n` clears, since the `clk_mc` side has taken the crossing before the clear, and the register unit test covers that case.

