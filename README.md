# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. It presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, and a 2-bit tag per group names the line in the fast slot. A read of a slow line swaps it into the fast slot, while an ordering tracker of 24 entries keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz, with seven SRAM macros, 418 clock gates on its register banks and one glitch-free mux for its memory clocks. It runs in three modes on one layout (`func_hi` at 850 MHz, `func_lo` at 600 MHz and `scan_shift`), and is taken here from RTL to a routed GDS.

![Routed layout](doc/images/offing_rse_routed.png)

Routed layout, signal layers M2 to M7 (the layout of commit `7603e18`, 635.85 x 127.17 um): the remap SRAMs at the east end, the port pins along the north and south edges, and the logic in the middle and east of the core. The west third of the core holds little logic, because the core height, not the cell area, sets the outline.

**Release 1.0** is commit `dc5a3cc`. Its clean checkout gave the whole sign-off run `signoff-dc5a3cc` with `make signoff`: **SIGNOFF OPEN**, 27 checks passed and the die area goal open. The block is therefore not signed off. The commits after it add only the records of that run and documents.

## Targets and results

Figures come from the runs named. `runs/runs.csv` lists every run, the records in `runs/` give the reports behind them, and `runs/signoff.csv` holds the figures of run `signoff-dc5a3cc`. Timing figures rest on the kit's typical-only SRAM views, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Result | Status | Run, commit |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 runs, 18 of 18 items pass | met | sign-off bench, `signoff-dc5a3cc` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | met | bench `workload`, `signoff-dc5a3cc` |
| Write and read line rate on remap hits | one line per 2 cycles | 2 cycles per line each | met | bench `workload`, `signoff-dc5a3cc` |
| Rate switch after the drain, under traffic | at most 16 `clk_mc_lo` cycles | 3.4 to 4.8 cycles to the new source's first edge and 4.4 to 6.1 to the mux's report, on the RTL and on the routed netlist without delays and with SS and FF delays | met | `make check-rate-switch`, `rate-switch-096744d` |
| Requests through the rate switches | none lost, reordered or corrupted | none, in each of the four runs, with 559 to 787 requests between switches | met | `rate-switch-096744d` |
| Mux output phases | none under 588 ps, half the 850 MHz period | 588 ps on the RTL and on the netlist without delays; with delays the high phases from `clk_mc_hi` are 584 to 587 ps at SS and FF, switching or not, since the combining cell rises 3.5 ps slower than it falls | missed with delays | `rate-switch-096744d` |
| Resets | every case of the specification, on the RTL and both netlists | every case passes: the `resets` run, and gate-level simulation of every run on the synthesized and final netlists (24 of 24) | met | `signoff-dc5a3cc` |
| Size | about 50,000 instances (ceiling 100,000) | 48,387 cells after synthesis (48,380 by sign-off's count), with 418 clock gates and a tracker of 24 entries; 71,877 in the routed layout, with 17,063 buffers of timing repair and 2,483 hold buffers | met | synthesis, commit `623d050`; layout of commit `7603e18` |
| SLVT share | at most 28% of cells | 0.87% (the clock gates and the clock mux cells) | met | `make check-slvt-share`, CI |
| Outline | 5:1 at 52% utilization | 5:1, 635.85 x 127.17 um, 80,861 um2 against the goal of 27,200; 16.0% at the start, 19.2% after placement | open, pending | `place-gated-125`, `signoff-dc5a3cc` |
| Setup and hold, `func_hi` and `func_lo`, SS, TT and FF | met, with OCV and uncertainty | `func_hi` setup +24.2 ps at SS, hold +10.6 ps at FF; `func_lo` setup +205.0 ps at SS, hold +10.6 ps at FF | met | `signoff-dc5a3cc` |
| Setup and hold, `scan_shift` | met | setup +720.1 ps, hold +10.6 ps at FF, every port and register timed for hold | met | `signoff-dc5a3cc` |
| Constraints | every port timed; every exception matches a path | 81,414 endpoints timed, 31 exceptions over 9,503 endpoints | met | `signoff-dc5a3cc` |
| Slew, load and port buffers | Liberty's 320 ps; a buffer at each switching port | no pin over in any mode and corner; every switching input meets a buffer | met | `signoff-dc5a3cc` |
| `clk_mc` insertion and skew | 350 ps from the pin through the mux; 80 ps | 288.8 to 339.8 ps and 51.0 ps at SS in `func_hi`, 181.2 to 212.9 ps and 31.7 ps at FF; sign-off's register skew 45.5 ps | met | `make check-clocks`, `clocks-7603e18`; `signoff-dc5a3cc` |
| Port registers against the mean arrival | within 59 ps | +25.1 ps at SS; sign-off's port skew 24.3 ps | met | `clocks-7603e18`; `signoff-dc5a3cc` |
| Clock slew at TT | 60 ps | 31.2 ps | met | `signoff-dc5a3cc` |
| Static IR drop | 3% per rail | 2.73% on VDD, 2.58% on VSS | met | `signoff-dc5a3cc` |
| Power | recorded, no limit | 67.96 mW on the workload at TT, 35.75 mW of it in the SRAMs | recorded | `signoff-dc5a3cc` |
| DRC, LVS, routing, grid, placement, crossings, macros | pass | pass, 0 router violations | met | `signoff-dc5a3cc` |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.84% of branches | met | `signoff-dc5a3cc` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 20 of 20 | met | `signoff-dc5a3cc` |
| Scan shift | every chain shifts unchanged | all 16 chains on the final netlist | met | `make check-scan-shift`, `scan-shift-7603e18` |
| Equivalence | the layout netlist equals the RTL | equivalent: sign-off's equivalence and RTL checks, and both proofs of `make equivalence` (RTL to synthesized, synthesized to placed) | met | `signoff-dc5a3cc`; `make ci-flow`, CI |
| Hand-off views | the views agree with the block | every LEF pin equals the DEF; 3,770 port arcs a view within 2 ps but the setup of `fast_rsp_valid` at SS, 9.57 ps short | one arc missed | `make check-views`, `handoff-dc5a3cc` |

## Status

Only SIGNOFF PASS is signed off, so release 1.0 is not. Its sign-off run ends SIGNOFF OPEN, with every check passed but the die area goal, which stands in `signoff/pending` with its cause (run record on the fifth sign-off run). The run took 2 h 39 min from the clean checkout, flow included.

Closed: the specification and plan, the two protocol models (`make model`), the RTL at full size with clock-gated register banks and a tracker of 24 entries, the self-checking testbench with its reference model, the constraints of the three modes, and the flow from synthesis through scan, placement, clock trees, routing and an ECO stage on extracted parasitics to the GDS. On that layout every mode meets setup and hold at SS, TT and FF, the clocks meet the insertion, skew and slew limits, no pin is over the slew or load limits, and IR drop, DRC, LVS, equivalence, coverage and mutants pass. The hand-off views (`make handoff`), the pin order of both neighbours (`make pin-order`) and the integration notes in `doc/integration.rst` are built and written from this layout.

Open:

- The outline. The die is 80,861 um2 against the goal of 27,200, at 16.0% utilization at the start against 52% (both rows of `signoff/pending`). The remap SRAMs stand upright, because their pins could not be reached clean when turned a quarter, in two different attempts (run records on SRAM pin access and on the second attempt). The clock-gated netlist then puts about 6,800 nets across the middle of the 94 um core that upright SRAMs allow, against about 4,300 horizontal tracks, and byte slices of the datapath, a block of the lookup and ordering logic beside the SRAMs, and one line buffer to each quarter all raised that count (run record on recovering the outline). The least core height that routes is 125 um, where 4,266 nets cross the busiest line.
- The mux output phases with delays. At SS and FF nearly every high phase that `clk_mc_hi` passes (6,179 of 6,562 at SS) is 584 to 587 ps, against the limit of 588 ps, because the combining cell's rise and fall delays differ by about 3.5 ps. No phase near a switch is shorter than the steady ones, and the RTL and the netlist without delays give 588 ps. A limit of exactly half the source's period leaves no room for the duty-cycle distortion of any cell, so the check stays strict and fails (`make check-rate-switch`, design review row F7).
- The reset assertion delay. At SS `fast_cmd_valid` and `fast_rsp_ready` fall 1.39 ns after `mc_rst_n` asserts, through the reset tree, which is more than one `clk_mc_hi` period. The interface specification now gives that delay. The channel controllers share `mc_rst_n`, so they are in reset too.
- The timing views give the setup of `fast_rsp_valid` at SS 9.57 ps short, because the model writer does not follow the CON to SN arc of a full adder on its worst path. `make check-views` fails on it, and the integration notes give the margin that a top must keep there.
- Two mutants survive, which the ports cannot show (the testbench's `hazards` run).

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (two mutants survive, which the ports cannot show, by the reasoning in the testbench's hazards run), the flow through placement with equivalence, sign-off's early checks, the floorplan check and the scan shift simulation (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the rate switch under the bench's traffic on the RTL, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `clock-tree`, `route`, `eco`, `final` (DEF, database and GDS), `signoff` (the whole run, recorded), `handoff` (GDS, abstract LEF, Liberty for each functional mode and corner, SPEF, netlist, SDC and pin order), `check-views` (the views against the block), `pin-order`, `check-rate-switch` (the rate switch on the RTL and on the final netlist without delays and with SS and FF delays), `equivalence`, `early`, `check-floorplan`, `check-clocks`, `check-scan-shift`, `picture`, `sram-turned-trial` (the turned SRAM trial), `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone. `make check-scan-shift SCAN_NETLIST=build/flow/final/offing_rse.v` and `make check-clocks CLOCK_DB=build/flow/final/offing_rse.odb` run those checks on the final layout. The flow takes about 15 minutes from synthesis to GDS on eight threads, and the whole sign-off took 2 h 26 min in `signoff-dc5a3cc`, with up to about 36 GB.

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

