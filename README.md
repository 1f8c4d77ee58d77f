# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7, with seven SRAM macros, 418 clock gates on its register banks and one glitch-free mux for its memory clocks. Release 2.0 runs `clk_mc_hi` at 900 MHz for DDR5-7200 and still at 850 MHz, in four modes on one layout (`func_hi_7200` at 900 MHz, `func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (release 2.0, commit `b4f4965`, run `signoff-b4f4965`, 450.90 x 90.18 um as release 1.2): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core. The upright SRAMs, 84 um tall, set the core height of 88 um.

**Release 2.0** is commit `b4f4965`, release 1.2's function with `clk_mc_hi` at 900 MHz for the DDR5-7200 speed grade, on release 1.2's footprint. Release 1.2's ECO is now part of the RTL and the testbench, the counters take a parallel-prefix carry (the only short paths at 900 MHz, run record on the work list at 900 MHz), the clock mux has a balanced combining stage, the register files have M5 straps and stacks of their own, and the hand-off views agree with the block without a layout split. Its release run `signoff-b4f4965` was made as `make signoff` in a clean checkout: SIGNOFF OPEN: 28 checks passed, and only the die area goal is open, on its pending row. The block is not signed off. The same run rebuilt release 1.2's final DEF byte for byte (sha256 `dd31068a...`, as in run `signoff-a4b5537`), and release 2.0's DEF is `94e29a5d...`. The project's checks of `make release-checks` in the same run pass but for the rate switch check's listed miss, so `make signoff` exits non-zero on it, and their figures equal those of the same checks on the working build's identical layout (run `release-checks-t4`).

**Release 1.2** is commit `a4b5537`, the functional ECO of release 1.1 that added CNT_TRACKER_FULL (run `signoff-a4b5537`, SIGNOFF OPEN on the die area goal). It builds from its own commit, and `make release-1.2` rebuilds it in a work tree: the release run of 2.0 rebuilt its final DEF byte for byte (sha256 `dd31068a...`, as in `signoff-a4b5537`). **Release 1.1** is commit `1e855c2` (run `signoff-1e855c2`) and **release 1.0** commit `dc5a3cc` (run `signoff-dc5a3cc`), both SIGNOFF OPEN on the die area goal, and both build from their commits.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds sign-off's figures of `signoff-b4f4965`. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | `func_hi_7200`, 900 MHz | `func_hi`, 850 MHz | Release 1.2 (`func_hi`) | Status | Run |
|---|---|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 runs, 18 of 18 items pass | the same runs | 18 of 18 | met | sign-off bench, `signoff-b4f4965` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | 4 cycles | 4 cycles | met | bench `workload` |
| Line rate on remap hits | one line per 2 cycles | 2.00 cycles per line, writes and reads, with tier latencies of 20 to 28 cycles | the same | 2.00 | met | bench `workload` |
| Line-rate window (2 x TRACKER_DEPTH cycles of tier round trip) | stated in the specification | 48 cycles, 53.3 ns | 48 cycles, 56.5 ns | 56.5 ns | stated; 53.3 ns at 900 MHz is under release 1.2's 56.5 ns, see Status | interface specification |
| Counters: clear in an event's cycle, read at every carry | the specification's clear and read rules | every case of the 7 counters, 3 spoiled counters caught | the same | not tested | met | `make check-counters` |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | at most 4.45 cycles to the new source's first edge and 5.63 to the mux's report, SS delays | at most 4.61 and 5.79 | 4.35 and 5.32 | met | `make check-rate-switch`, `signoff-b4f4965` |
| Requests through the rate switches | none lost, reordered or corrupted | none | none | none | met | the same |
| Mux output phases | none under 555 ps (900 MHz) and 588 ps (850 MHz) | high phases 554 ps and low phases 556 ps at SS; 555 and 555 ps at FF | high 587 ps and low 589 ps at SS; 588 and 588 ps at FF | high 583 to 587 ps | missed by 1 ps at SS, pending | the same |
| Resets | every case, on the RTL and both netlists | every case passes; gate-level simulation 24 of 24 | | 24 of 24 | met | `signoff-b4f4965` |
| Size | about 50,000 instances (ceiling 100,000) | 48,928 cells after synthesis, 61,694 in the routed layout | | 48,719 and 61,804 | met | `signoff-b4f4965` |
| SLVT share | at most 28% of cells | 0.87% after synthesis, 2.30% of the routed cells (the clock path) | | 0.87% | met | `make check-slvt-share` |
| Footprint | release 1.2's outline, pins, pin layers, shapes and places, and pin order | unchanged against release 1.2's final DEF rebuilt in the run (sha256 `dd31068a...`); hand-off pin order files equal release 1.2's | | | met | sign-off frozen, `signoff-b4f4965` |
| Outline | 5:1 at 52% utilization | 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200 | | the same | open, pending | `signoff-b4f4965` |
| Setup at SS, TT, FF | met, with OCV and uncertainty | +45.5, +185.4, +249.0 ps | +83.6, +212.6, +276.3 ps | +42.1, +197.4, +265.9 ps | met | `signoff-b4f4965` |
| Hold at SS, TT, FF | met | +43.0, +23.4, +10.2 ps | +43.0, +23.4, +10.2 ps | +45.6, +25.0, +14.4 ps | met | `signoff-b4f4965` |
| `func_lo` and `scan_shift` | met | `func_lo` setup +289.4 ps at SS; `scan_shift` setup +755.1 ps at SS; hold +10.2 ps at FF in both | | +113.9 and +764.6 ps at SS | met | `signoff-b4f4965` |
| Constraints, exceptions, slew, load, port buffers | every port timed, every exception matches a path and keeps its reason, Liberty's 320 ps | every endpoint timed and every exception matched with its reason (34 exceptions); no pin over the slew or load limits in any mode and corner; every switching input meets a buffer; sign-off's register skew 28.4 ps, port skew 13.0 ps, clock slew 29.3 ps at TT | | met | met | `signoff-b4f4965` |
| `clk_mc` insertion and skew | 350 ps from the pin through the mux; 80 ps | 237.5 to 269.4 ps and 31.9 ps skew at SS, 145.4 to 165.8 ps and 20.4 ps at FF; `func_lo` 267.5 to 299.4 ps at SS | the same tree | 238.2 to 281.9 ps, 43.7 ps | met | `make check-clocks`, `signoff-b4f4965` |
| Port registers against the mean arrival | within 55.6 ps (900 MHz) and 59 ps (850 MHz) | -12.6 ps at SS, +9.3 ps at FF | | -19.6 ps | met | `make check-clocks` |
| Static IR drop | 3% per rail | 1.72% on VDD and on VSS (12.1 mV), with the workload at 1,111 ps | | 2.83%, 2.75% | met | `signoff-b4f4965` |
| Power on the workload at TT | recorded | 64.09 mW at 900 MHz, 36.94 mW of it in the SRAMs | | 61.02 mW at 850 MHz | recorded | `signoff-b4f4965` |
| Hold buffers by endpoint class | counted | 4,479: 2,835 flop to flop, 1,109 scan inputs, 535 flop to macro | | 4,829: 3,032, 1,117, 680 | recorded | `scripts/buffer_report.py`, run record on the hold buffers |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass, 0 router violations, 0 DRC violations | | pass | met | `signoff-b4f4965` |
| Coverage | 90% of lines and branches | 99.33% of lines, 98.81% of branches | | 99.34%, 98.84% | met | `signoff-b4f4965` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 20 of 20; the survivor is listed below | | 29 of 30, 20 of 20 | met | `signoff-b4f4965` |
| Scan shift | every chain shifts unchanged | all 16 chains on the final netlist | | all 16 chains | met | `make release-checks` |
| Equivalence | the layout netlist equals the RTL | the final netlist equals the synthesized one and the RTL (sign-off's equiv and rtl checks) | | equal | met | `signoff-b4f4965` |
| Hand-off views | the views agree with the block | six views (`func_hi_7200`, `func_hi`, `func_lo` at SS and FF), 3,770 port arcs each, all within 2 ps (worst +1.07 ps), with no layout split; every LEF pin equals the DEF | | within 2 ps, with a layout split | met | `make release-checks` |

## Status

Only SIGNOFF PASS is signed off, so release 2.0 is not: in run `signoff-b4f4965` it ended SIGNOFF OPEN, with 28 checks passed and the die area goal open (run record on the eighth sign-off run). The die area goal stands in `signoff/pending` with its cause.

Closed in release 2.0: release 1.2's ECO folded into the RTL and testbench (the testbench equals the locked bench), the constraints and sign-off configuration of the four modes with `func_hi_7200` first, the work list of release 1.2 at 900 MHz and its one cause (the counters' ripple carry), the parallel-prefix counters with their unit test, the balanced combining stage of the clock mux, the register files' straps and stacks, the repair stage's hold margin of 2 ps, and the hand-off views of three modes without the layout split. On the release layout every mode meets setup and hold at SS, TT and FF, the clocks meet the insertion, skew and port limits in `func_hi_7200`, `func_hi` and `func_lo`, the footprint equals release 1.2's, and IR drop, DRC, LVS, equivalence, coverage and mutants pass. No pipeline stage was added, so the hit latency stays 4 cycles and TRACKER_DEPTH 24, and no LVT cell was needed.

Open:

- The outline. The die is 40,662 um2 against the goal of 27,200, at 32.1% utilization at the start against 52% (rows of `signoff/pending`). The upright 84 um SRAM with its halos sets the 88 um core (design review row R31), and release 2.0 keeps release 1.2's outline by requirement.
- The mux output phases with SS delays. One phase at each grade is 1 ps under its floor (587 ps against 588 at 850 MHz, 554 ps against 555 at 900 MHz), because the floors are exactly half the simulated period and the simulator rounds each delay of the balanced stage to 1 ps. At FF both grades meet. Every run with delays also fails the locked bench's rate-write latency case (7 `clk_mc` edges against 6), which counts the agents' clock, 0.8 ns late in those runs, as it did on release 1.2's layout (release 1.2's record missed that failure). The removal check at `u_clk_mux/u_lo_sync/stage[1]` that release 1.2's layout showed is not seen on this one (row `rate_switch_phases`, run record on the rate switch at both speed grades).
- The line-rate window at 900 MHz is 48 cycles, 53.3 ns, under release 1.2's 56.5 ns. No stage was added, so the window in cycles is unchanged, but in time it shrinks with the clock. TRACKER_DEPTH cannot rise, since the locked bench's reference model fixes it at 24 (its tracker-full bounds assume 24 entries). No bench run at a tier latency at the window's edge was made.
- One mutant survives: `rse_tracker.sv` line 295, `s3_broadcast_match` held at 0. By the reasoning in the run record on the mutant proofs no port can show it, and the equivalence checker's block proofs end undecided (`make mutant-proofs` fails), so it stays a weakness.
- Weaknesses of the bench: it bounds CNT_TRACKER_FULL only from above once swaps occur, and the rate-write latency case pins a figure that the specification now states but that came from the RTL. The counter unit test covers a clear in an event's cycle, which the bench cannot see, by observing the register file's access strobe.
- The west quarter of the core holds 6.5% of the cells. A placement density of 0.50 put 14.6% there but left the routed layout 16.7 ps worse, so it was not adopted (run record on the west quarter).
- Hold buffers are 4,479 against release 1.2's 4,829. The flop-to-flop class (2,835) is mostly input ports into gated banks in `scan_shift` at FF, examined in the run record on the hold buffers. Excluding those shift-mode port paths needs the tester's input timing, which the specification does not give.
- CI took 21 min 29 s beside the release run (run `ci-c767328`), about the 20 minutes asked for, on a loaded machine.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks of `signoff/offing_rse.toml`, then the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL at both speed grades, the register test, the counter test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

`make signoff` is the release run. It rebuilds release 1.2 from its commit in a work tree of its own (`make release-1.2`, for the footprint comparison), builds release 2.0 to GDS, runs the whole sign-off of `signoff/offing_rse.toml` in its four modes, recorded in `runs/signoff.csv`, and then the project's own checks on the final layout (`make release-checks`: scan shift, clocks in the three functional modes, the floorplan, the rate switch at both grades, the four-state reset, the hand-off views with their comparison, and pin order).

Flow targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `repair` (the last timing repair on extracted parasitics), `final` (DEF, database and GDS). Other targets: `worklist` (release 1.2's layout timed at 900 MHz, every short endpoint by unit and kind), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays, at each grade of `RATE_GRADES`), `check-counters`, `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model`, `model-faults` and `mutant-proofs` (the equivalence set-ups of the mutant survivor, whose block proofs end undecided, so the target fails). `scripts/run_bench.sh` builds and runs the locked bench alone. Releases 1.0 (`dc5a3cc`), 1.1 (`1e855c2`) and 1.2 (`a4b5537`) build from their own commits. The flow takes about 8 minutes from synthesis to GDS on eight threads on a quiet machine, and a whole sign-off about 70 minutes, with up to about 36 GB.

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
| `signoff/` | the sign-off configuration, the work list configuration of release 1.2 at 900 MHz, the locked limits and the pending list |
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

