# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7, with seven SRAM macros, 1,426 clock gates on its register banks, eleven on its macro clock pins and one glitch-free mux for its memory clocks. Since release 2.0 it runs `clk_mc_hi` at 900 MHz for DDR5-7200 and still at 850 MHz, in four modes on one layout (`func_hi_7200` at 900 MHz, `func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (release 2.3, commit `7b7c2e7`, run `signoff-7b7c2e7`, 450.90 x 90.18 um as releases 1.2 to 2.2): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core. The upright SRAMs, 84 um tall, set the core height of 88 um.

**Release 2.3** is commit `7b7c2e7`, release 2.2 with two faults of its RTL mended and the layout made anew. Writes that must wait to merge into a swapping line share 14 waiting-write places, so no number of them stops unrelated requests, and a register write cut by `fab_rst_n` in the first cycle of its crossing is carried out once (run record on the waiting-write places and the crossing's turn bit). Its release run `signoff-7b7c2e7` was made as `make signoff` in a clean checkout and ended SIGNOFF OPEN: 28 checks passed, and only the die area goal is open, on its pending row. The block is not signed off. The project's release checks failed on the rate switch runs with delays, in the locked bench's rate-write latency case and, by 1 ps, on the mux output's phase floors (row `rate_switch_phases`), so `make signoff` exits non-zero. The release run rebuilt release 2.0's final DEF from its commit byte for byte (sha256 `94e29a5d...`), and release 2.3's DEF is `19ee9d56...`. No ECO script of an earlier release runs in its flow, and release 1.2's functional ECO runs only in its own work tree at `a4b5537`. Later commits change tests, documents and records only.

**Release 2.2** is commit `fb11bea`, release 2.1 with three faults of its RTL mended (run `signoff-fb11bea`, SIGNOFF OPEN on the die area goal).

**Release 2.1** is commit `da28090`, release 2.0 with its macro clocks gated and its hold padding recut (run `signoff-da28090`, SIGNOFF OPEN on the die area goal).

**Release 2.0** is commit `b4f4965`, release 1.2's function with `clk_mc_hi` at 900 MHz for the DDR5-7200 speed grade, on release 1.2's footprint (run `signoff-b4f4965`, SIGNOFF OPEN on the die area goal). `make release-2.0` rebuilds it from its commit in a work tree. **Release 1.2** is commit `a4b5537`, the functional ECO of release 1.1 that added CNT_TRACKER_FULL (run `signoff-a4b5537`), and `make release-1.2` rebuilds it. **Release 1.1** is commit `1e855c2` (run `signoff-1e855c2`) and **release 1.0** commit `dc5a3cc` (run `signoff-dc5a3cc`). All ended SIGNOFF OPEN on the die area goal, and all build from their commits; release 1.2's functional ECO runs in its own work tree at `a4b5537`.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds sign-off's figures of `signoff-7b7c2e7`. Timing and power figures rest on the kit's typical-only, abstract SRAM views, so every figure through the SRAMs is an estimate. A compiled SRAM draws far less clock energy with its enable low than these views charge, so most of the macro clock gates' saving is a property of the model.

| Target (specification) | Limit | Release 2.3 (`signoff-7b7c2e7`) | Release 2.2 (`signoff-fb11bea`) | Status |
|---|---|---|---|---|
| Power on the workload at 900 MHz, TT | at most 54.0 mW | 52.23 mW, 22.17 mW of it in the SRAMs | 48.83 mW, 22.08 mW of it in the SRAMs | met |
| Power over the bench's mixed traffic window (not a goal) | recorded | 54.56 mW (run `window-2.3`, the release layout) | 51.14 mW (run `window-2.2`, the release layout) | recorded |
| Bench on the RTL and both netlists | every run passes | 12 runs, 18 of 18 items; gate-level simulation 24 of 24 | 12 runs, 18 of 18 items; gate-level simulation 24 of 24 | met |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | 4 cycles | met |
| Line rate on remap hits | one line per 2 cycles | 2.00 cycles per line, writes and reads | 2.00 cycles per line, writes and reads, tier latencies of 20 to 28 cycles | met |
| Line-rate window (2 x TRACKER_DEPTH - 6 cycles of tier round trip) | stated in the specification | 42 cycles, 46.7 ns at 900 MHz (49.4 ns at 850 MHz) | 42 cycles, 46.7 ns at 900 MHz (49.4 ns at 850 MHz) | stated, see Status |
| Unrelated requests while a swap read is held | answered at their own latency | the ten unrelated reads of each of cases D to H answered within the tier latency plus 9 cycles with the swap reads held 600 cycles, up to 12 of the 14 waiting-write places taken (core smoke test) | the ten reads within 25 cycles with up to two writes waiting; a third waiting write held every later request for the swap read's 600 cycles | met |
| Register access cut by `mc_rst_n` | ERROR, except one ending within three `clk_fab` edges of the assertion; a read ending OKAY returns its register | every access of the sweep (160 a seed, four seeds) as stated (register unit test) | every access of the sweep (160 a seed, four seeds) as stated (register unit test) | met |
| Register write cut by `fab_rst_n` after its crossing began | carried out once | every write of the sweep (64 a clock at 850 or 900 MHz and at 600 MHz, four seeds) taken once if it began to cross and not at all otherwise (register unit test) | 2 to 9 of 64 taken twice at 900 and 850 MHz | met |
| No flop takes its next value from a reset's assertion unless that reset clears it | none (`make check-reset-cones`) | none for either reset | none for either reset | met by the project's check, see Status |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | at most 4.55 cycles to the new source's first edge and 5.78 to the mux's report at 850 MHz, 4.25 and 5.47 at 900 MHz (SS delays) | at most 4.32 cycles to the new source's first edge and 5.54 to the mux's report at 850 MHz, 4.67 and 5.89 at 900 MHz (SS delays) | met |
| Mux output phases | none under 555 ps (900 MHz) and 588 ps (850 MHz) | 587.0 ps and 554.0 ps, the high phases with SS delays and the low phases with FF delays; 588 ps and 555 ps on the RTL and the netlist without delays | every phase 588 ps and 555 ps with SS and with FF delays | missed by 1 ps, pending |
| Rate-write latency of the locked bench with delays | 6 `clk_mc` edges | 7 edges in the write back to the high bin at both grades and, at 900 MHz, in the write to the low bin, with SS and FF delays (6 on the RTL and the netlist without delays) | 7 edges in the write back to the high bin, with SS and FF delays at both grades (6 on the RTL and the netlist without delays) | missed, pending |
| Size | about 50,000 instances (ceiling 100,000) | 70,377 cells after synthesis (21,860 registers), 86,542 placed | 54,836 cells after synthesis (13,722 registers), 67,530 placed | under the ceiling, see Status |
| SLVT share | at most 28% of cells | 2.05% after synthesis (run `ci-7b7c2e7`), 4.13% routed (3,578 of 86,542 cells, the clock path and the 1,439 clock gates) | 0.80% after synthesis, 2.03% routed (the clock path) | met |
| Footprint | release 2.0's outline, pins, pin layers, shapes and places, and pin order | no change against release 2.0's final DEF rebuilt in the run (sha256 `94e29a5d...`) | no change against release 2.0's final DEF rebuilt in the run (sha256 `94e29a5d...`) | met |
| Outline | 5:1 at 52% utilization | 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200, 42.8% utilization at the start | 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200, 33.9% utilization at the start | open, pending |
| `func_hi_7200` setup at SS, TT, FF | met, with OCV and uncertainty | +52.8, +198.5, +257.3 ps | +10.4, +140.3, +206.7 ps | met |
| `func_hi` setup at SS, TT, FF | met | +97.9, +225.8, +284.5 ps | +37.7, +167.5, +233.9 ps | met |
| `func_lo` setup at SS, TT, FF | met | +303.7, +431.6, +490.3 ps | +243.5, +373.3, +439.7 ps | met |
| `scan_shift` setup at SS, TT, FF | met | +747.2, +795.8, +818.4 ps | +770.0, +805.6, +824.8 ps | met |
| Hold at SS, TT, FF, functional modes | met | +34.9, +17.6, +9.8 ps | +34.5, +17.0, +10.0 ps | met |
| Hold at SS, TT, FF, `scan_shift` | met | +33.2, +20.0, +9.8 ps | +38.1, +19.5, +10.3 ps | met |
| Constraints, exceptions, slew, load, port buffers | every endpoint timed, every exception matched with its reason, Liberty's 320 ps | 34 exceptions, every one matched; no pin over the slew or load limits in any mode and corner; every switching input meets a buffer | 34 exceptions, every one matched; no pin over the slew or load limits in any mode and corner; every switching input meets a buffer | met |
| `clk_mc` insertion and skew, registers | 350 ps from the pin through the mux; 80 ps | 264.2 to 300.0 ps, 35.8 ps skew at SS; 162.0 to 183.1 ps, 21.2 ps at FF; `func_lo` 295.9 to 331.7 ps at SS | 253.8 to 290.8 ps, 37.0 ps skew at SS; 154.7 to 176.1 ps, 21.3 ps at FF; `func_lo` 283.8 to 320.8 ps at SS | met |
| `clk_mc` insertion, the eleven SRAM clock pins | the same limits, with the registers | 281.0 to 288.5 ps at SS, 167.2 to 173.8 ps at FF, -2.2 to +5.3 ps from the register mean at SS | 267.1 to 279.4 ps at SS, 155.7 to 164.7 ps at FF, -6.0 to +6.3 ps from the register mean at SS | met |
| Port registers against the mean arrival | within 55.6 ps (900 MHz) and 59 ps (850 MHz) | -18.1 ps at SS, -10.2 ps at FF by the project's check | -19.3 ps at SS, -11.1 ps at FF by the project's check | met |
| Sign-off's clock figures | clock slew 60 ps at TT | register skew 32.9 ps, port skew 18.0 ps, clock slew 35.0 ps | register skew 36.5 ps, port skew 20.0 ps, clock slew 30.1 ps | met |
| Static IR drop | 3% per rail | 0.99% on VDD, 1.11% on VSS (7.7 mV) | 0.93% on VDD, 1.16% on VSS (8.1 mV) | met |
| Hold buffers by endpoint class | counted | 3,433: 258 flop to flop, 2,972 scan inputs, 203 flop to macro, and 689 port delay cells | 3,132: 768 flop to flop, 2,068 scan inputs, 296 flop to macro, and 812 port delay cells | recorded |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass | pass, 0 router violations, 0 DRC violations | met |
| Coverage | 90% of lines and branches | 99.39% of lines, 98.79% of branches | 99.37% of lines, 98.88% of branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, control 18 of 20; the survivors are listed below | 29 of 30, control 20 of 20; the survivor is listed below | met |
| Scan shift, four-state reset, floorplan | every chain shifts unchanged; no control output unknown after reset; floorplan and scan targets | all 16 chains shift unchanged on the final netlist; every control output known from the first edge after a 10 ns reset; floorplan and scan targets met (`make release-checks` in the run) | all 16 chains shift unchanged on the final netlist; every control output known from the first edge after a 10 ns reset; floorplan and scan targets met (`make release-checks` in the run) | met |
| Equivalence | the layout netlist equals the RTL | the final netlist equals the synthesized one and the RTL (sign-off's equiv and rtl checks) | the final netlist equals the synthesized one and the RTL (sign-off's equiv and rtl checks) | met |
| Hand-off views | the views agree with the block within 2 ps | six views (`func_hi_7200`, `func_hi`, `func_lo` at SS and FF), 3,770 port arcs each, all within 2 ps (worst +1.12 ps); every LEF pin equals the DEF; the pin order unchanged by sign-off's frozen check | six views (`func_hi_7200`, `func_hi`, `func_lo` at SS and FF), 3,770 port arcs each, all within 2 ps (worst +1.06 ps); every LEF pin equals the DEF; the pin order unchanged by sign-off's frozen check | met |

### Power by group

Sign-off's instance table of each release run's power check, read by `scripts/power_groups.py`.

| Group | Release 2.2 (mW) | Release 2.3 (mW) |
|---|---|---|
| seven macros, with the specification's 9.2 mW | 22.08 | 22.17 |
| of it, the eleven macro clock pins | 11.75 | 11.77 |
| clock tree buffers, muxes and scan clock entry | 5.34 (929 cells) | 7.17 (2,147 cells) |
| bank and macro clock gates | 0.88 | 1.80 |
| registers behind a clock gate | 2.67 | 3.68 |
| registers on the free tree | 9.08 | 8.32 |
| hold buffers and port delay cells | 0.44 | 0.34 |
| the rest (logic, repair and port buffers) | 8.35 | 8.75 |
| total | 48.83 | 52.23 |

By kind (release 2.3, release 2.2 in brackets, mW): internal 29.10 (27.54), switching 12.90 (11.14), leakage 1.03 (0.95), clock 8.96 (6.21), sequential 12.01 (11.75), combinational 9.08 (8.79), macro 22.17 (22.08).

Most of the rise is in the clock: the 14 waiting-write places add 924 byte-column and place gates, which the free tree clocks on every edge although a place loads rarely, and the tree has some 1,200 more buffers than release 2.2's, which also reach the command ports' 84 byte gates, open whenever their port is free. A free place's sets, slot, line and entries draw no clock; only its four state flags do. The 3,433 hold buffers (3,132 in release 2.2) and the port delay cells draw 0.34 mW.

The macro clock pins' access duty over the workload, measured on the RTL (run `duty-2.0`), is 36.9% for the tag SRAM, 56.3% and 34.7% for the two location SRAMs, and 43.6% (write) and 43.8% (read) for the register files; the gate-level run gives the same within one point.

## Status

Only SIGNOFF PASS is signed off, so release 2.3 is not: in run `signoff-7b7c2e7` it ended SIGNOFF OPEN, with 28 checks passed and only the die area goal open, on its pending row.

Closed in release 2.3: writes of one line with no read of it between them share a waiting-write place, and the 14 places are more than a 24-entry tracker can keep taken while a write waits for one, so no write that must wait holds cycle 3. A register crossing carries a turn bit, and the `clk_mc` side acknowledges a request of the turn that it has already taken without carrying it out, so a write whose request `fab_rst_n` cleared after the `clk_mc` side took it is not taken again after the reset. Each mend has a test that failed on release 2.2: the core smoke test's cases D to H and the register unit test's `fab_rst_n` sweep. A free place's sets, slot, line and entries draw no clock, and the clock gates of the places' bytes and of the command ports' fields stand beside their registers, one to a byte, so the power goal and the `clk_mc` insertion limit are met (52.23 mW; 331.7 ps at SS in `func_lo`). The tracker-full flag is registered from the entries' next state.

Open:

- The outline. The die is 40,662 um2 against the goal of 27,200, at 42.8% utilization at the start against 52% (rows of `signoff/pending`). The upright 84 um SRAM with its halos sets the 88 um core (design review row R31), and the footprint is kept by requirement.
- Size. 70,377 cells after synthesis and 86,542 placed, under the ceiling of 100,000 but well over the specification's estimate of about 50,000. The 14 waiting-write places hold 8,064 data and mask flops.
- The rate switch with delays (row `rate_switch_phases`, `make check-rate-switch` in run `signoff-7b7c2e7`). The locked bench's rate-write latency case fails in every run with delays: `host_req_ready` falls 7 `clk_mc` edges after the crossing starts, against 6, in the write back to the high bin at both grades and, at 900 MHz, also in the write to the low bin. The bench counts the agents' clock, 0.8 ns late in those runs. The mux output misses its phase floors by 1 ps with delays: with SS delays the high phases of `clk_mc_hi` are 587.0 ps against 588 at 850 MHz and 554.0 ps against 555 at 900 MHz, and with FF delays the low phases are. The rising and falling delays of the mux's path differ by about 2 ps on this layout, and release 2.2's layout met both floors. The RTL and the netlist without delays meet them, the switch itself takes at most 4.55 `clk_mc_lo` cycles to the new source's first edge, and no timing check fired outside the switch pauses and the synchronizers' first stages.
- The command ports' 84 field gates are open whenever their port is free, most cycles, so they save no power; the architecture's plan gates only banks that are idle most of the time. They stand for the load enables that the late `cmd_ready` would otherwise drive.
- The number of waiting-write places rests on an argument (microarchitecture, decision of cycle 3) and on the core smoke test's cases, which take at most 12 of the 14, not on a proof. No random case takes more than one place.
- A register access cut by `mc_rst_n` ends OKAY if it ends within three `clk_fab` edges of the assertion, as the interface specification states. The AHB side sees that reset through the two-flop synchronizer of `mc_alive`.
- The reset cone rule is checked only by the project's own check. Sign-off's crossing check leaves reset-domain crossings unjudged (`tool:` row `reset_assertion_cones`).
- The line-rate window at 900 MHz is 42 cycles of tier round trip, 46.7 ns (49.4 ns at 850 MHz). TRACKER_DEPTH cannot rise, since the locked bench's reference model fixes it at 24. No bench run of this project at a round trip at the window's edge was made, and no run of this project measures the swapping read rate of about one line every 6 cycles that the specification states.
- Mutants. Sign-off's run on the locked bench leaves four survivors. `rse_tracker.sv` line 298, `s3_broadcast_match` held at 0, stays a weakness: by the reasoning in the run record on the mutant proofs no port can show it, and the equivalence checker's block proofs end undecided (`make mutant-proofs` fails). The other three are killed by the project's own tests, each kept as a bad input: line 593 (one bit of a place's first beat) by the core smoke test's case D, line 434 (the merge choice moving between two beats) by its case I, and `rse_regs.sv` line 291 (the turn never recorded) by the register unit test. A one-line fault outside sign-off's set, `rse_tracker.sv` line 866 with `||` in place of the last `&&` of `finish_parks`, is killed by the core smoke test's case J and kept as its bad input `tests/cases/tracker_finish_frees_deferred.patch`. It frees the entry of a deferred swap at its last response beat whenever cycle 3 last held that entry or settles another deferred swap in that cycle, so a later request can take the entry and the swap is then never carried out. Case J takes all 16 swap slots with held swaps, has a read of a slow line defer its swap, sends one more request after its answer, and checks that once the slots free the line is in the fast slot and CNT_SWAP has counted 17 swaps; the bad input leaves the tag at 0 with 16 (run `core-deferred-swap`).
- Weaknesses of the benches: the locked bench bounds CNT_TRACKER_FULL only from above once swaps occur, never cuts a register crossing with `fab_rst_n` and never makes a write wait for a place, and its rate-write latency case pins a figure that the specification states but that came from the RTL. The counter unit test covers a clear in an event's cycle, which the bench cannot see. The core smoke test's held swap reads run with the tiers and the host always ready, its case I reaches the hazard of two places in 2 of 24 iterations only, and case G's unrelated reads go one at a time under its host limit. Case J settles one deferred swap at one timing: no test settles a deferred swap in the cycle of the last response beat of its own entry or of another deferred read, and case J loses the bad input's swap only because that design gives the later request the lowest free entry. The register unit test runs the register block alone, without the reset tree's delay, reaches `clk_mc_lo` only through a rate switch, and sweeps neither both resets together nor writes of RATE or RESUME under `fab_rst_n`.
- The hold buffers (3,433, of them 2,972 at scan inputs) were counted by endpoint class only, not traced by path.
- The mixed traffic window draws 54.56 mW on the release layout (run `window-2.3`), over the 54.0 mW of the power goal, which the specification sets on the whole workload.
- The gated power figures rest on the kit's abstract views, which charge every clock-pin transition at 1.345 pJ. They are estimates.
- CI took 22 min 30 s from a clean clone at commit `7b7c2e7` beside the release run (run `ci-7b7c2e7`) and 19 min 15 s at the release record commit `0478c6e` on an otherwise idle machine (run `ci-0478c6e`). Sign-off's mutant check takes 19 to 22 minutes of it.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks of `signoff/offing_rse.toml` and the project's RTL checks (the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL at both speed grades, the register test, the counter test, the core smoke test and the reset cone check) beside the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and then the SLVT share of the synthesized netlist. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

`make signoff` is the release run. It rebuilds release 2.0 from its commit in a work tree of its own (`make release-2.0`, for the footprint comparison), builds the current release to GDS, runs the whole sign-off of `signoff/offing_rse.toml` in its four modes, recorded in `runs/signoff.csv`, and then the project's own checks on the final layout (`make release-checks`: scan shift, clocks in the three functional modes, the floorplan, the rate switch at both grades, the four-state reset, the hand-off views with their comparison, and pin order).

Flow targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `repair` (the last timing repair on extracted parasitics), `final` (DEF, database and GDS). Other targets: `worklist` (release 1.2's layout timed at 900 MHz, every short endpoint by unit and kind), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays, at each grade of `RATE_GRADES`), `check-counters`, `check-reset-cones` (no flop takes its next value from a reset's assertion unless that reset clears it, on the elaborated RTL), `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model`, `model-faults` and `mutant-proofs` (the equivalence set-ups of the mutant survivor, whose block proofs end undecided, so the target fails). `scripts/run_bench.sh` builds and runs the locked bench alone. `scripts/access_duty.sh` measures each macro clock pin's access duty on the RTL workload, and `scripts/power_groups.py` splits a sign-off power check by group; `signoff/offing_rse_window.toml` takes the power over the bench's mixed traffic window, and `-D flow=FOLDER` judges a trial layout in its own build folder. Releases 1.0 (`dc5a3cc`), 1.1 (`1e855c2`), 1.2 (`a4b5537`), 2.0 (`b4f4965`), 2.1 (`da28090`) and 2.2 (`fb11bea`) build from their own commits. The flow takes about 7 minutes from synthesis to GDS on eight threads (run `signoff-7b7c2e7`), and `make signoff` about 2 h 52 min (run `signoff-7b7c2e7`), with up to about 36 GB of memory and about 10 GB of disk.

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

