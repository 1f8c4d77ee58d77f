Eighth whole sign-off run (release 2.0)
=======================================

Release 2.0 is commit ``b4f4965``: release 1.2's function with ``clk_mc_hi`` at 900 MHz for DDR5-7200, on release
1.2's footprint. The run ``signoff-b4f4965`` started as ``make signoff`` in a clean checkout with an empty build
folder, at 03:12 UTC. It built release 2.0 from synthesis to GDS, rebuilt release 1.2 from its commit in a work
tree (``make release-1.2``), ran the whole sign-off of ``signoff/offing_rse.toml`` in its four modes, recorded, and
then the project's checks on the final layout (``make release-checks``).

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - release 1.2, run ``signoff-a4b5537``
     - ``dd31068aaddc7168...``
   * - release 1.2 rebuilt in this run
     - ``dd31068aaddc7168...``
   * - release 2.0, this run
     - ``94e29a5d9cb123fd...``
   * - release 2.0, run ``flow-t4`` of the working build
     - ``94e29a5d9cb123fd...``

Sign-off
--------

.. code-block:: text

   PASS  lock size structure design bench equiv coverage crossings rtl frozen lvs electrical parasitics corners
   PASS  slack grid placement power macros gatesim mutants drc ir routing clocks constrained exceptions sdc
   PASS  frozen       4 of 4 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 2463 s
         note: survivor 19 (all): rtl/rse_tracker.sv:295: 'broadcast_group == s3_group_next' stuck at 0,
         in the logic of u_tracker.s3_broadcast_match
   PASS  ir           2 of 2 items passed, 2485 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 40662 (at most 27200) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN offing_rse (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
   levels, faults, record
   figures: ... power_mw=64.092 period_ns=1.111 setup_slack_ns=0.045505 hold_slack_ns=0.010211

.. list-table::
   :header-rows: 1

   * - worst slack (ps), setup / hold
     - SS
     - TT
     - FF
   * - ``func_hi_7200``
     - +45.5 / +43.0
     - +185.4 / +23.4
     - +249.0 / +10.2
   * - ``func_hi``
     - +83.6 / +43.0
     - +212.6 / +23.4
     - +276.3 / +10.2
   * - ``func_lo``
     - +289.4 / +43.0
     - +418.4 / +23.4
     - +482.1 / +10.2
   * - ``scan_shift``
     - +755.1 / +43.0
     - +805.8 / +23.4
     - +824.9 / +10.2

The worst ``func_hi_7200`` path at SS is no longer a counter: release 1.2 at 900 MHz was -20.9 ps there
(run record on the work list at 900 MHz).

Figures
-------

The sign-off took 2 hours 27 minutes to its verdict, most of it in the constraint audits of the four modes (8,454 s). Sign-off's clock figures: register skew 28.4 ps, port skew 13.0 ps, clock slew 29.3 ps at TT. One note of the constraints check is that design.json's flow.sdc still names constraints/func_hi.sdc, which the main mode does not list; the main mode is func_hi_7200.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff-a4b5537``)
     - Release 2.0
   * - cells after synthesis (the synthesis log)
     - 48,719
     - 48,928
   * - cells placed and routed
     - 61,804
     - 61,694
   * - static IR drop, VDD and VSS
     - 2.83%, 2.75%
     - 1.72%, 1.72% (12.1 mV)
   * - power on the workload at TT
     - 61.02 mW at 850 MHz, 35.47 mW in the SRAMs
     - 64.09 mW at 900 MHz, 36.94 mW in the SRAMs
   * - hold buffers (flop to flop, scan inputs, flop to macro)
     - 4,829 (3,032, 1,117, 680)
     - 4,479 (2,835, 1,109, 535)
   * - SLVT share after synthesis, routed
     - 0.87%
     - 0.87%, 2.30%
   * - coverage, lines and branches
     - 99.34%, 98.84%
     - 99.33%, 98.81%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The power figure is sign-off's on the identical DEF in run ``signoff-t4``, and the coverage figures are from
the same RTL and bench in CI run ``ci-c767328``.

Project checks
--------------

The release run's own ``make release-checks`` ended at 06:09 UTC with the results below, the same figures as the
same checks on the working build's layout of run ``flow-t4``, whose DEF equals the release run's (run
``release-checks-t4``). ``make signoff`` then exited non-zero, since the rate switch check fails on its listed
miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - all 16 chains pass on the final netlist
   * - clocks
     - ``func_hi_7200`` and ``func_hi`` 237.5 to 269.4 ps, skew 31.9 ps at SS; 145.4 to 165.8 ps, 20.4 ps at FF;
       ``func_lo`` 267.5 to 299.4 ps at SS; port registers -12.6 ps at SS, +9.3 ps at FF; passes
   * - floorplan
     - passes on the placed layout
   * - rate switch, 1.176 ns and 1.110 ns
     - RTL and netlist without delays pass; with SS delays one phase is 1 ps under its floor (587 and 554 ps),
       and every run with delays fails the locked bench's rate-write latency case (listed)
   * - four-state reset
     - passes
   * - hand-off views and pin order
     - six views within 2 ps on every arc (worst +1.07 ps); pin order equal to release 1.2's

What was not run or stays open
------------------------------

- The die area goal (40,662 um2 against 27,200) and the utilization (32.1% against 52%), pending rows, row R31.
- ``rate_switch_phases``, pending row, with its figures above.
- The line-rate window at 900 MHz (53.3 ns) is under release 1.2's 56.5 ns; TRACKER_DEPTH stays 24 because the
  locked bench's model fixes it.
- The mutant survivor at ``rse_tracker.sv`` line 295, unproved.
