Seventh whole sign-off run (release 1.2)
========================================

Release 1.2 is commit ``a4b5537``, the functional ECO of release 1.1 that adds CNT_TRACKER_FULL and splits
the two full adders behind ``slow_rsp_valid`` and ``fast_rsp_valid`` (run record on the functional ECO). The
run ``signoff-a4b5537`` started as ``make signoff`` in a clean checkout of ``b23205f`` with an empty build
folder. The frozen flow rebuilt release 1.1's layout in 4 minutes with the same DEF as release 1.1 byte for
byte, and make then stopped, because the ECO's build folder was defined after the rule that names it. The fix
(``a4b5537``) changes only the Makefile, and the run went on in the same checkout with the flow's files kept.
The first sign-off of ``offing_rse`` ran 69 minutes and ended without a report, because it had lost its
output when the make that started it was stopped, so it was run again beside the ECO's.

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - release 1.1, run ``signoff-1e855c2``
     - ``620b9fe32137f611...``
   * - release 1.1 rebuilt in this run
     - ``620b9fe32137f611...``
   * - the ECO, in this run and in the working build
     - ``dd31068aaddc7168...``

The ECO (``make eco-final``) took 4 minutes: the patched RTL synthesized to 48,719 cells, 304 cells brought in
and 55 removed by the import (296 and 53 for the patch, 8 and 2 for the view fix), and 6 repair buffers.

ECO configuration
-----------------

.. code-block:: text

   PASS  lock size structure bench design crossings equiv coverage rtl frozen grid placement lvs macros
   PASS  parasitics electrical corners slack power gatesim ir drc routing clocks exceptions constrained sdc
   PASS  frozen       6 of 6 items passed, 418 s
         note: placement: frozen.except allows 55 changes
   PASS  mutants      2 of 2 items passed, 2348 s
         note: survivor 18 (all): .../eco/source/rtl/rse_tracker.sv:295: 'broadcast_group == s3_group_next'
         stuck at 0, in the logic of u_tracker.s3_broadcast_match
   OPEN  goals        7 of 8 items passed, 0 s
         fail die_area_um2: 40662 (at most 27200) [open: ...]
   SIGNOFF OPEN offing_rse_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
   rebuilt, levels, faults, record
   real  69m8s

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - SS
     - TT
     - FF
   * - ``func_hi`` setup, hold
     - +42.1, +45.6
     - +197.4, +25.0
     - +265.9, +14.4
   * - ``func_lo`` setup, hold
     - +113.9, +45.6
     - +403.2, +25.0
     - +471.7, +14.4
   * - ``scan_shift`` setup, hold
     - +764.6, +47.2
     - +801.9, +27.3
     - +822.5, +14.4

The worst ``func_hi`` path runs from the new counter's bit 0 to its bit 29, through the increment, and the worst
``func_lo`` path is the clear of the same counter from the register crossing, under the crossing's maximum
delay. Setup at SS fell from +70.5 to +42.1 ps, and every other figure is within 0.3 ps of release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff-1e855c2``)
     - release 1.2 (``signoff-a4b5537``, ECO)
   * - cells by sign-off's count after synthesis, registers
     - 48,380, 12,408
     - 48,712, 12,440
   * - placed cells, cell area, utilization of the rows
     - 61,549, 9,593 um2, 39.3%
     - 61,804, 9,625 um2, 39.4%
   * - frozen figures: added, removed, resized, moved, nets rerouted
     -
     - 310, 55, 0, 0, 558 (goals 450, 80, 0 and 1,000)
   * - repair buffers, hold buffers
     - 6,010, 4,829
     - 6,016, 4,829
   * - wire
     - 659 mm
     - 662 mm
   * - register skew, port skew, clock slew at TT
     - 35.1 ps, 14.8 ps, 26.1 ps
     - 35.3 ps, 14.8 ps, 29.0 ps
   * - IR drop, VDD and VSS
     - 2.83%, 2.75%
     - 2.83%, 2.75%
   * - power on the workload at TT, of it the SRAMs
     - 60.92 mW, 35.48 mW
     - 61.02 mW, 35.47 mW
   * - coverage of lines and branches
     - 99.34%, 98.84%
     - 99.34%, 98.84%
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

Project checks on the ECO layout
--------------------------------

``make eco-checks`` ran in the same checkout after the ECO:

- Scan shift: every one of the 16 chains shifts its pattern unchanged, with the 32 new registers in chain 0
  (854 flops). The spoiled cases of ``check-scan-shift-bad`` edit lines that only the placed netlist has, so on
  the final netlist the test-mode case did not fail, and the target failed. They run in CI on the placed
  netlist, and ``eco-checks`` no longer calls them (``7bc8fca``).
- Clocks: ``clk_mc`` insertion 238.2 to 281.9 ps and skew 43.7 ps at SS in ``func_hi``, 147.8 to 169.6 ps and
  21.9 ps at FF; port registers -19.6 ps at SS from the mean arrival. Pass.
- Rate switch: the RTL and the netlist without delays pass. With SS and FF delays the check fails on the listed
  miss of release 1.1, high phases of 583 to 587 ps and one hold timing check at the lo synchronizer's second
  stage in the SS run. The switch took at most 4.35 ``clk_mc_lo`` cycles to the new source's first edge and
  5.32 to the mux's report, and no request was lost, reordered or corrupted.
- Four-state reset on the patched RTL: every control output known from the first ``clk_mc_hi`` edge after a
  10 ns reset. Pass.
- Hand-off views of the ECO layout: every LEF pin equals the DEF, and every arc of the four views agrees with the
  block within 2 ps (worst setup -0.01 ps, worst clock-to-output +1.06 ps). Pass. The pin order is unchanged.

Release 1.1's configuration
---------------------------

The second sign-off of ``offing_rse`` ran beside the ECO's at ``-j 4``, on the DEF of release 1.1. When the
session ended it had passed 23 checks, each as in ``signoff-1e855c2`` (lock, design, size, structure,
crossings, equiv, rtl, placement, lvs, bench, grid, power, coverage, macros, parasitics, electrical, corners,
slack, ir, routing, gatesim, drc, and mutants with the same two survivors), and the clock, constraint,
exception and SDC checks and the goals were still running. Its verdict is not recorded, and a whole run of
this configuration at this commit is the next work.

Not run or not passed
---------------------

- The die area goal is open under both names, with release 1.1's cause (``signoff/pending``).
- The rate switch check fails on the listed phases, as in release 1.1.
- One mutant survives, ``s3_broadcast_match`` held at 0, unproved (run record on the mutant proofs).
- No timing at a top was run with the views.
