# Offing-RSE

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel: it presents the host with one flat space of 64-byte lines, four times the size of the local DDR5, and keeps each line either in local DDR5 (the fast tier) or in CXL-attached memory (the slow tier). Lines form groups of four, a 2-bit tag per group names the line in the fast slot, and a read of a slow line swaps it into the fast slot while an ordering tracker keeps every request to the swapping lines in order. The block is one flat level, `offing_rse`, in ASAP7 at 850 MHz with seven SRAM macros, taken here from RTL through placement. It is **not signed off**: the placed design does not route yet (see Status).

![Placed layout](doc/images/offing_rse_placed.png)

Placed layout (run `ci-final`, 481.95 x 96.39 um, the same floorplan as the runs below): the three remap SRAMs upright at the east, the four line-buffer register files in the centre, the logic packed between them.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and the records in `runs/` give the reports behind them. Timing figures rest on the kit's typical-only SRAM views and ideal clocks, so they are estimates.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs pass | sign-off bench, commit `e2c9825` |
| Hit latency | at most 6 `clk_mc` cycles | 4 cycles | bench `workload`, commit `e2c9825` |
| Write line rate on remap hits | one line per 2 cycles | 2.00 cycles per line | bench `workload`, commit `e2c9825` |
| Read line rate on remap hits | one line per 2 cycles | 2.00 cycles per line | bench `workload`, commit `e2c9825` |
| Rate switch after drain | at most 16 `clk_mc_lo` cycles | 5.55 cycles | `make check-clk-mux`, commit `e2c9825` |
| Mux output phases | at least 588 ps | 588 ps high and low | `make check-clk-mux`, commit `e2c9825` |
| Size | about 50,000 instances (ceiling 100,000) | 61,048 cells at `TRACKER_DEPTH` 32; 56,608 at 24, whose equivalence proof stayed undecided | `ci-e2c9825`, `synth-depth-24`, `eqcheck-depth-24`; open |
| SLVT share | at most 28% of cells | 0.01% (5 clock cells) | `make check-slvt-share` in `ci-e2c9825` |
| Placed setup slack, SS, `func_hi` | within 59 ps of the period | +14.8 ps, TNS 0, hold +17.0 ps | `ci-e2c9825` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off coverage with the `hazards` run |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 20 of 20 | sign-off mutants with the `hazards` run |
| Outline | 5:1 at 52% utilization | 5:1 at 30.1% (481.95 x 96.39 um) | `ci-final`; open |
| Routing | no violation | 7.6 million violations after the first pass | `route-full-adjacent`; open |
| Setup and hold in every mode at SS and FF | met | not measured: no clock tree or routing yet | open |
| `clk_mc` skew and insertion | 80 ps, 350 ps | not measured: no clock tree yet | open |
| Static IR drop | 3% per rail | not measured | open |

## Status

Closed in this state of the repository: the specification and plan, the two protocol models (`make model`), the complete RTL at full size, the self-checking testbench with its reference model, the constraints of the three modes, and the flow through detailed placement with scan flops swapped and stitched, equivalence of the placed netlist with the RTL, sign-off's early checks and the floorplan check. The remaining items stand in `signoff/pending`:

- The size is about a fifth over the planned 50,000 instances. A tracker of 24 entries comes nearer, but the proof of its synthesized netlist stayed undecided, so the tracker keeps 32 entries.
- The remap SRAMs cannot be reached turned a quarter (run record on SRAM pin access), so they stand upright, and the 5:1 outline holds the design at 30.1% instead of 52%.
- The whole placement does not route (run record on the full route). The logic forms a block of about 200 x 94 um that carries more wire than the tracks of M2 to M7 hold, and spreading it along the strip lengthens the wire on the scarce horizontal layers. A routable outline needs a decision on the outline, the die size, or the amount of wide state in flops.
- Clock trees, routing, GDS, the hand-off views and a whole sign-off run are not done yet.

The design has one level, so sign-off's own timing is flat.

## Use

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and, for `make model` only, the Debian package rumur.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks (three mutants survive: two that the ports cannot show, by the reasoning in the testbench's hazards run, and one on the tracker's slot reference that no test reaches yet), the flow through placement with equivalence, sign-off's early checks and the floorplan check (`make ci-flow`), and the project's own checks (`make checks`): the four-state reset simulation, the clock mux simulation, the register test, the core smoke test and the SLVT share. Each of those checks is shown failing on a bad input in `tests/cases/` on every run.

Other targets: `make synth`, `floorplan`, `scan`, `global-place`, `place`, `eqcheck`, `early`, `check-floorplan`, `picture`, `model` and `model-faults`. `scripts/run_bench.sh` builds and runs the bench alone.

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
