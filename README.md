# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz, with seven SRAM macros, 418 clock gates on its register banks and one glitch-free mux for its memory clocks. It runs in three modes on one layout (`func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (release 1.1, commit `1e855c2`, 450.90 x 90.18 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle of the core. The upright SRAMs, 84 um tall, set the core height of 88 um.

**Release 1.1** is commit `1e855c2`. Its clean checkout gave the whole sign-off run `signoff-1e855c2` with `make signoff`: **SIGNOFF OPEN**, 27 checks passed and the die area goal open. The block is therefore not signed off. Against release 1.0 it has the same RTL and netlist in half the die, since the scan chains now run in columns (run records on the cut diagnosis and the area recovery). The commits after it change no input of the layout or of sign-off: they add records and documents, the spoiled-pin case of `make check-views`, the picture's resolution and the track budget's table writer.

**Release 1.0** is commit `dc5a3cc`, whose run `signoff-dc5a3cc` also ended SIGNOFF OPEN on the die area goal, at 635.85 x 127.17 um. It stays buildable from its commit.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds the figures of run `signoff-1e855c2`. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Result (release 1.1) | Status | Run, commit |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 runs, 18 of 18 items pass | met | sign-off bench, `signoff-1e855c2` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | met | bench `workload`, `signoff-1e855c2` |
| Write and read line rate on remap hits | one line per 2 cycles | 2 cycles per line each | met | bench `workload`, `signoff-1e855c2` |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | at most 4.35 cycles to the new source's first edge and 5.32 to the mux's report, on the RTL and on the routed netlist without delays and with SS and FF delays | met | `make check-rate-switch`, `rate-switch-1e855c2` |
| Requests through the rate switches | none lost, reordered or corrupted | none, in each of the four runs | met | `rate-switch-1e855c2` |
| Mux output phases | none under 588 ps, half the 850 MHz period | 588 ps on the RTL and on the netlist without delays; with delays the high phases from `clk_mc_hi` are 583 to 587 ps at SS and FF, switching or not, since the combining cell rises slower than it falls | missed with delays | `rate-switch-1e855c2` |
| Resets | every case of the specification, on the RTL and both netlists | every case passes: the `resets` run, and gate-level simulation of every run on the synthesized and final netlists (24 of 24) | met | `signoff-1e855c2` |
| Size | about 50,000 instances (ceiling 100,000) | 48,387 cells after synthesis (48,380 by sign-off's count), with 418 clock gates and a tracker of 24 entries; 61,549 in the routed layout, with 6,010 buffers of timing repair and 4,829 hold buffers | met | synthesis, commit `623d050`; `route-floor-88`, `signoff-1e855c2` |
| SLVT share | at most 28% of cells | 0.87% (the clock gates and the clock mux cells) | met | `make check-slvt-share`, CI |
| Outline | 5:1 at 52% utilization | 5:1, 450.90 x 90.18 um, 40,662 um2 against the goal of 27,200; 32.1% at the start, 39.3% of the rows in the routed layout | open, pending | `place-floor-88`, `signoff-1e855c2` |
| Setup and hold, `func_hi` and `func_lo`, SS, TT and FF | met, with OCV and uncertainty | `func_hi` setup +70.5 ps at SS, hold +14.4 ps at FF; `func_lo` setup +276.3 ps at SS, hold +14.4 ps at FF | met | `signoff-1e855c2` |
| Setup and hold, `scan_shift` | met | setup +764.6 ps, hold +14.4 ps at FF, every port and register timed for hold | met | `signoff-1e855c2` |
| Constraints | every port timed; every exception matches a path | 81,414 endpoints timed, 31 exceptions over 9,503 endpoints | met | `signoff-1e855c2` |
| Slew, load and port buffers | Liberty's 320 ps; a buffer at each switching port | no pin over in any mode and corner; every switching input meets a buffer | met | `signoff-1e855c2` |
| `clk_mc` insertion and skew | 350 ps from the pin through the mux; 80 ps | 238.2 to 281.6 ps and 43.4 ps at SS in `func_hi`, 147.8 to 169.5 ps and 21.7 ps at FF; sign-off's register skew 35.1 ps | met | `make check-clocks`, `clocks-1e855c2`; `signoff-1e855c2` |
| Port registers against the mean arrival | within 59 ps | -19.5 ps at SS; sign-off's port skew 14.8 ps | met | `clocks-1e855c2`; `signoff-1e855c2` |
| Clock slew at TT | 60 ps | 26.1 ps | met | `signoff-1e855c2` |
| Static IR drop | 3% per rail | 2.83% on VDD, 2.75% on VSS, with every strap in place | met | `signoff-1e855c2` |
| Power | recorded, no limit | 60.92 mW on the workload at TT, 35.48 mW of it in the SRAMs | recorded | `signoff-1e855c2` |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass, 0 router violations | met | `signoff-1e855c2` |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.84% of branches | met | `signoff-1e855c2` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 20 of 20 | met | `signoff-1e855c2` |
| Scan shift | every chain shifts unchanged | all 16 chains on the final netlist | met | `make check-scan-shift`, `scan-shift-1e855c2` |
| Equivalence | the layout netlist equals the RTL | equivalent: sign-off's equivalence and RTL checks, and both proofs of `make equivalence` (RTL to synthesized, synthesized to placed) | met | `signoff-1e855c2`; `make ci-flow`, CI |
| Hand-off views | the views agree with the block | every LEF pin equals the DEF; 3,770 port arcs a view within 2 ps but the setup of `slow_rsp_valid` and `fast_rsp_valid` at SS, 15.5 and 4.9 ps short | two arcs missed | `make check-views`, `handoff-1e855c2` |

The two releases side by side, from their sign-off runs:

| Figure | Release 1.0 (`signoff-dc5a3cc`) | Release 1.1 (`signoff-1e855c2`) |
|---|---|---|
| Die | 635.85 x 127.17 um, 80,861 um2 | 450.90 x 90.18 um, 40,662 um2 |
| Utilization at the start, of the rows when routed | 16.0%, 19.2% | 32.1%, 39.3% |
| Nets across the busiest line when placed | 4,266 | 1,909 |
| Repair buffers, hold buffers | 17,063, 2,483 | 6,010, 4,829 |
| `func_hi` setup at SS, hold at FF | +24.2 ps, +10.6 ps | +70.5 ps, +14.4 ps |
| IR drop, VDD and VSS | 2.73%, 2.58% | 2.83%, 2.75% |
| Power on the workload at TT | 67.96 mW | 60.92 mW |
| Wire | 1,566 mm | 659 mm |

## Status

Only SIGNOFF PASS is signed off, so release 1.1 is not. Its sign-off run ends SIGNOFF OPEN, with every check passed but the die area goal, which stands in `signoff/pending` with its cause (run record on the sixth sign-off run). The run took 74 minutes from the clean checkout, flow included.

Closed: the specification and plan, the two protocol models (`make model`), the RTL at full size with clock-gated register banks and a tracker of 24 entries, the self-checking testbench with its reference model, the constraints of the three modes, and the flow from synthesis through scan, placement, clock trees, routing and an ECO stage on extracted parasitics to the GDS. On that layout every mode meets setup and hold at SS, TT and FF, the clocks meet the insertion, skew and slew limits, no pin is over the slew or load limits, and IR drop, DRC, LVS, equivalence, coverage and mutants pass. The hand-off views (`make handoff`), the pin order of both neighbours (`make pin-order`) and the integration notes in `doc/integration.rst` are built and written from this layout.

Open:

- The outline. The die is 40,662 um2 against the goal of 27,200, at 32.1% utilization at the start against 52% (both rows of `signoff/pending`). The remap SRAMs stand upright, because their pins could not be reached clean when turned a quarter, in two different attempts (run records on SRAM pin access and on the second attempt). Upright, the 84 um SRAM with a 2 um halo above and below sets the 88 um core, the floor of this abstract (design review row R31). The netlist's cut no longer sets the height: with the scan chains in columns the busiest line carries 1,909 nets at 88 um, where release 1.0's row-wise chains put 4,266 across a 125 um core.
- The mux output phases with delays. At SS and FF nearly every high phase that `clk_mc_hi` passes is 583 to 587 ps, against the limit of 588 ps, because the combining cell's rise and fall delays differ by about 3.5 ps. No phase near a switch is shorter than the steady ones, and the RTL and the netlist without delays give 588 ps. A limit of exactly half the source's period leaves no room for the duty-cycle distortion of any cell, so the check stays strict and fails (`make check-rate-switch`, design review row F7).
- The timing views give the setup of `slow_rsp_valid` at SS 15.5 ps short and that of `fast_rsp_valid` 4.9 ps short. Both worst paths run through a full adder's CON to SN arc, the arc that the model writer was found to skip on release 1.0's layout. `make check-views` fails on them, and the integration notes give the margin that a top must keep.
- Two mutants survive, which the ports cannot show (the testbench's `hazards` run).
- Hold buffers rose from 2,483 to 4,829 with the compact layout, 1,117 of them on scan inputs that now lie next to the flop before them (run record on the area recovery). They are counted, not reduced.

On release 1.0's layout `fast_cmd_valid` and `fast_rsp_ready` fell 1.39 ns after `mc_rst_n` asserted at SS, later than the bench's check. On release 1.1's layout they are low by that check, 1.30 ns after the assertion, and the interface specification gives both figures.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (two mutants survive, which the ports cannot show, by the reasoning in the testbench's hazards run), the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `eco`, `final` (DEF, database and GDS), `signoff` (the whole run, recorded), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays), `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone. `make check-scan-shift SCAN_NETLIST=build/flow/final/offing_rse.v` and `make check-clocks CLOCK_DB=build/flow/final/offing_rse.odb` run those checks on the final layout. The flow takes about 5 minutes from synthesis to GDS on eight threads on a quiet machine, and the whole sign-off took 69 minutes in `signoff-1e855c2` (2 h 26 min on release 1.0's larger layout), with up to about 36 GB.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model, the macro models and the rate switch monitor |
| `tests/` | the project's own checks and their inputs (`tests/cases/`) |
| `model/` | the Murphi protocol models |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's check scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the microarchitecture, the models, the design review and the integration notes |
| `runs/` | the table of runs, the records of the runs that decided something, and `signoff.csv`, which `make signoff` writes (sign-off's record of its figures) |

## Testbench

The bench runs are `workload`, `ordering`, `misses`, `backpressure`, `errors`, `rate`, `resets`, `regs`, `random` with seeds 1 to 3, and `hazards` (the protocol models' counterexamples and the hazards behind earlier surviving mutants).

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

