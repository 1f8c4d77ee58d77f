# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz, with seven SRAM macros, 418 clock gates on its register banks and one glitch-free mux for its memory clocks. It runs in three modes on one layout (`func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (release 1.2, commit `a4b5537`, 450.90 x 90.18 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core. The upright SRAMs, 84 um tall, set the core height of 88 um.

**Release 1.2** is commit `a4b5537`, a functional ECO of release 1.1 that adds the read-only counter CNT_TRACKER_FULL at 0x038 (the `clk_mc` cycles in which an accepted request waits for a tracker entry and every entry is taken) and splits the two full adders that the timing views could not follow. Release 1.1's RTL, testbench, flow and constraints are frozen: the ECO is the patches in `eco/` and a scripted stage on release 1.1's routed database (run record on the functional ECO). The release run `signoff-a4b5537` rebuilt release 1.1's database from a clean checkout, with the same DEF (sha256 `620b9fe3...`), applied the ECO and ran the whole sign-off of both configurations: `offing_rse_eco` ended SIGNOFF OPEN (28 checks passed, the die area goal open), and `offing_rse` had passed 23 of its checks, each as in release 1.1, when the session ended, with the clock and constraint checks and the goals still running, so its verdict is not recorded. Neither is signed off, since the die area goal stays open (run record on the seventh sign-off run).

**Release 1.1** is commit `1e855c2`, whose run `signoff-1e855c2` ended SIGNOFF OPEN on the die area goal. **Release 1.0** is commit `dc5a3cc`, whose run `signoff-dc5a3cc` ended the same way at 635.85 x 127.17 um. Both stay buildable from their commits.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds the figures of run `signoff-a4b5537` for both configurations. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Result (release 1.2) | Status | Run, commit |
|---|---|---|---|---|
| Bench on the patched RTL | every run passes | 12 runs, 18 of 18 items pass, with the counter's checks and the rate-write latency case | met | sign-off bench, `signoff-a4b5537` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | met | bench `workload`, `signoff-a4b5537` |
| Write and read line rate on remap hits | one line per 2 cycles | 2 cycles per line each | met | bench `workload`, `signoff-a4b5537` |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | at most 4.35 cycles to the new source's first edge and 5.32 to the mux's report, on the netlist with SS delays | met | `make eco-checks`, `signoff-a4b5537` |
| Requests through the rate switches | none lost, reordered or corrupted | none, in each of the four runs | met | `make eco-checks`, `signoff-a4b5537` |
| Mux output phases | none under 588 ps, half the 850 MHz period | 588 ps on the RTL and on the netlist without delays; with delays the high phases from `clk_mc_hi` are 583 to 587 ps at SS and FF, since the combining cell rises slower than it falls | missed with delays, pending | `make eco-checks`, `signoff-a4b5537` |
| Resets | every case of the specification, on the RTL and both netlists | every case passes, and gate-level simulation of every run on the synthesized and final netlists (24 of 24) | met | `signoff-a4b5537` |
| Size | about 50,000 instances (ceiling 100,000) | 48,719 cells after synthesis of the patched RTL (48,387 in release 1.1); 61,804 cells in the routed layout | met | `eco-synth`, `signoff-a4b5537` |
| SLVT share | at most 28% of cells | 0.87% (the clock gates and the clock mux cells, none added by the ECO) | met | `make check-slvt-share`, CI |
| Outline | 5:1 at 52% utilization | 5:1, 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200; 32.1% at the start | open, pending | `place-floor-88`, `signoff-a4b5537` |
| Setup and hold, `func_hi` and `func_lo`, SS, TT and FF | met, with OCV and uncertainty | `func_hi` setup +42.1 ps at SS, hold +14.4 ps at FF; `func_lo` setup +113.9 ps at SS, hold +14.4 ps at FF | met | `signoff-a4b5537` |
| Setup and hold, `scan_shift` | met | setup +764.6 ps at SS, hold +14.4 ps at FF | met | `signoff-a4b5537` |
| Constraints, slew, load and port buffers | every port timed, every exception matches a path, Liberty's 320 ps | every endpoint timed and every exception matched; no pin over the slew or load limits in any mode and corner; every switching input meets a buffer | met | `signoff-a4b5537` |
| `clk_mc` insertion and skew | 350 ps from the pin through the mux; 80 ps | 238.2 to 281.9 ps and 43.7 ps at SS in `func_hi`, 147.8 to 169.6 ps and 21.9 ps at FF; sign-off's register skew 35.3 ps, port skew 14.8 ps, clock slew 29.0 ps at TT | met | `make eco-checks`, `signoff-a4b5537` |
| Port registers against the mean arrival | within 59 ps | -19.6 ps at SS | met | `make eco-checks` |
| Static IR drop | 3% per rail | 2.83% on VDD, 2.75% on VSS, with every strap in place | met | `signoff-a4b5537` |
| Power | recorded, no limit | 61.02 mW on the workload at TT, 35.47 mW of it in the SRAMs | recorded | `signoff-a4b5537` |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass, 0 router violations, 0 DRC violations | met | `signoff-a4b5537` |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.84% of branches | met | `signoff-a4b5537` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 20 of 20; the survivor is listed below | met | `signoff-a4b5537` |
| Frozen start (ECO) | ports, pins, pin order, outline and the placement of every start cell kept; goals of 450 cells added, 80 removed, 0 moved, 1,000 nets rerouted | ports, pins, pin order and outline unchanged; 310 cells added, 55 removed (the 55 listed exceptions), 0 resized, 0 moved, 558 nets rerouted | met | `signoff-a4b5537` |
| Scan shift | every chain shifts unchanged | all 16 chains on the ECO's final netlist, the 32 new registers in chain 0 | met | `make eco-checks` |
| Equivalence | the layout netlist equals the RTL | the ECO netlist equals the resynthesized patched RTL (sign-off's equivalence and RTL checks) | met | `signoff-a4b5537` |
| Hand-off views | the views agree with the block | every LEF pin equals the DEF, and 3,770 port arcs a view agree within 2 ps (worst 1.06 ps) | met | `make eco-checks` |

The releases side by side, from their sign-off runs:

| Figure | Release 1.0 (`signoff-dc5a3cc`) | Release 1.1 (`signoff-1e855c2`) | Release 1.2 (`signoff-a4b5537`, ECO) |
|---|---|---|---|
| Die | 635.85 x 127.17 um, 80,861 um2 | 450.90 x 90.18 um, 40,662 um2 | the same as release 1.1 |
| Utilization at the start, of the rows when routed | 16.0%, 19.2% | 32.1%, 39.3% | 32.1%, 39.4% |
| Repair buffers, hold buffers | 17,063, 2,483 | 6,010, 4,829 | 6,016, 4,829 |
| `func_hi` setup at SS, hold at FF | +24.2 ps, +10.6 ps | +70.5 ps, +14.4 ps | +42.1 ps, +14.4 ps |
| IR drop, VDD and VSS | 2.73%, 2.58% | 2.83%, 2.75% | 2.83%, 2.75% |
| Power on the workload at TT | 67.96 mW | 60.92 mW | 61.02 mW |
| Wire | 1,566 mm | 659 mm | 662 mm |

## Status

Only SIGNOFF PASS is signed off, so release 1.2 is not. In run `signoff-a4b5537` the ECO configuration `offing_rse_eco` ended SIGNOFF OPEN (28 checks passed, the die area goal open), and release 1.1's configuration `offing_rse` had passed 23 of its checks, each as in release 1.1, when the session ended, with the clock and constraint checks and the goals still running, so its verdict is not recorded, on the same DEF as release 1.1 (run record on the seventh sign-off run). The die area goal stands in `signoff/pending` under both names, with its cause.

Closed: the specification and plan, the two protocol models (`make model`), the RTL at full size with clock-gated register banks and a tracker of 24 entries, the self-checking testbench with its reference model, the constraints of the three modes, the flow from synthesis through scan, placement, clock trees, routing and a repair stage on extracted parasitics to the GDS, and the functional ECO of release 1.2 on that layout. The ECO adds 310 cells and removes 55, moves no start cell and adds no hold buffer, and on its layout every mode meets setup and hold at SS, TT and FF, the clocks meet the insertion, skew and slew limits, no pin is over the slew or load limits, and IR drop, DRC, LVS, equivalence with the resynthesized patched RTL, coverage and mutants pass. The hand-off views of the ECO layout now agree with the block on every arc (`make handoff check-views VIEWS_BUILD=build/eco`), and the pin order and the integration notes in `doc/integration.rst` are unchanged by the ECO.

Open:

- The outline. The die is 40,662 um2 against the goal of 27,200, at 32.1% utilization at the start against 52% (rows of `signoff/pending`). The remap SRAMs stand upright, because their pins could not be reached clean when turned a quarter, in two different attempts (run records on SRAM pin access and on the second attempt). Upright, the 84 um SRAM with a 2 um halo above and below sets the 88 um core, the floor of this abstract (design review row R31).
- The mux output phases with delays. At SS and FF nearly every high phase that `clk_mc_hi` passes is 583 to 587 ps, against the limit of 588 ps, because the combining cell's rise and fall delays differ by about 3.5 ps, and the SS run also has one hold timing check at the lo synchronizer's second stage. Both are as in release 1.1 (`make check-rate-switch`, row `rate_switch_phases` of `signoff/pending`, design review row F7).
- One mutant survives: `rse_tracker.sv` line 294 (295 in the patched copy), `s3_broadcast_match` held at 0. By the reasoning in the run record on the mutant proofs no port can show it, since a request in the third tracker stage whose group can be broadcast already holds its swap flag, and its tag is then never read. The equivalence checker proved neither the unit nor the block equal (the unit differs at its ports, and the block proof ended undecided after its budget), so this stays a weakness. The other survivor of release 1.1, `rse_rate.sv` line 37, is killed by the rate run's write latency case.
- Weaknesses of the ECO's bench: it cannot see a counter that counts the event in a clear's own cycle, since the specification gives the cycle in which a read is taken but not that of a write, and once swaps occur it bounds the counter only from above (run record on the functional ECO).
- Hold buffers are 4,829 as in release 1.1, 1,117 of them on scan inputs (run record on the area recovery). They are counted, not reduced.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It applies the ECO's patches to a copy of the RTL and testbench (`make eco-source`) and runs sign-off's lock, design, bench, coverage and mutant checks of the ECO configuration `offing_rse_eco` on them, the design that ships. It then runs the frozen flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

`make signoff` is the release run. It builds release 1.1's routed database with the frozen flow, applies the ECO (`make eco-final`), runs the whole sign-off of `signoff/offing_rse.toml` and then of `signoff/offing_rse_eco.toml`, both recorded, and then the project's own checks on the ECO layout (`make eco-checks`: scan shift, clocks, rate switch, four-state reset on the patched RTL, hand-off views with their comparison, and pin order).

Flow targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `repair` (the last timing repair on extracted parasitics, which earlier releases called the ECO stage), `final` (DEF, database and GDS). ECO targets: `make eco-source`, `eco-synth`, `eco-target` (the resynthesized netlist with the layout's scan chains), `eco-import` (the change brought into the frozen database, placed, clocked and routed, with the view fix), `eco-repair`, `eco-final` and `eco-checks`. Other targets: `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order; `VIEWS_BUILD=build/eco` for the ECO layout), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays), `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model`, `model-faults` and `mutant-proofs` (the equivalence set-ups of the mutant survivors, whose block proofs end undecided, so the target fails). `scripts/run_bench.sh` builds and runs the frozen bench alone. The flow takes about 5 minutes from synthesis to GDS on eight threads on a quiet machine and the ECO about 3 more, and a whole sign-off of one configuration takes about 70 minutes, with up to about 36 GB.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file, frozen |
| `eco/` | the ECO's patches to the RTL and testbench, and the bench files and runs that they add |
| `tb/` | the testbench of release 1.1, its reference model, the macro models and the rate switch monitor, frozen |
| `tests/` | the project's own checks and their inputs (`tests/cases/`) |
| `model/` | the Murphi protocol models |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's check scripts |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, their common part, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the microarchitecture, the models, the design review and the integration notes |
| `runs/` | the table of runs, the records of the runs that decided something, and `signoff.csv`, which `make signoff` writes (sign-off's record of its figures) |

## Testbench

The bench runs are `workload`, `ordering`, `misses`, `backpressure`, `errors`, `rate`, `resets`, `regs`, `random` with seeds 1 to 3, and `hazards` (the protocol models' counterexamples and the hazards behind earlier surviving mutants).

The ECO's testbench patches check CNT_TRACKER_FULL against the reference model in every counter check. The model bounds the counter's growth from the host and tier ports: it must stay 0 in a run without swaps while at most 24 requests are outstanding, and it must grow in the cycles in which at least 26 requests provably wait. The `backpressure` run holds 40 fast hits for 200 cycles, and the counter read 160 within the model's 152 to 193. At the end of the `regs` run, 26 reads held at the fast tier fill the tracker and the queue, and directed cases check the growth between two reads (the cycles between them, within one), clears while counting, `fab_rst_n` alone (the count kept), `mc_rst_n` alone (ERROR or 0 in the first access after it, and 0 in the first access that does not end with ERROR), and a rate switch down and back with the tracker full at the drain (the value after RESUME equals the value while paused). A rate-write latency case in the `rate` run checks the cycles from a RATE write to the fall of `host_req_ready`.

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

