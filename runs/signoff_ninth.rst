Ninth whole sign-off run (release 2.1)
======================================

Release 2.1 is commit ``da28090``: release 2.0 with its macro clocks gated and its hold padding recut. The run
``signoff-da28090`` started as ``make signoff`` in a clean checkout with an empty build folder at 08:32 UTC. It
built release 2.1 from synthesis to GDS, rebuilt release 2.0 from its commit in a work tree (``make release-2.0``),
ran the whole sign-off of ``signoff/offing_rse.toml`` in its four modes, recorded, and then the project's checks
on the final layout (``make release-checks``). A first start at 08:24 stopped when the disk filled while the GDS
was written, before sign-off ran; the trial builds were cleared and the run started again from a new clone.

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - release 2.0, run ``signoff-b4f4965``
     - ``94e29a5d9cb123fd...``
   * - release 2.0 rebuilt in this run
     - ``94e29a5d9cb123fd...``
   * - release 2.1, this run
     - ``66fab9a0c14fdffd...``
   * - release 2.1, trial ``gates-t4`` of the working build
     - ``66fab9a0c14fdffd...``

Sign-off
--------

.. code-block:: text

   PASS  lock size structure design bench equiv coverage crossings rtl frozen placement lvs grid gatesim power
   PASS  macros parasitics electrical corners slack mutants drc ir routing clocks constrained exceptions sdc
   PASS  frozen       4 of 4 items passed, 528 s
   PASS  power        6 of 6 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2420 s
         note: survivor 19 (all): rtl/rse_tracker.sv:295: 'broadcast_group == s3_group_next' stuck at 0,
         in the logic of u_tracker.s3_broadcast_match
   PASS  ir           2 of 2 items passed, 2504 s
   PASS  routing      6 of 6 items passed, 5106 s
   OPEN  goals        4 of 5 items passed
         fail die_area_um2: 40662 (at most 27200) [open: ...]
         pass power_mw: 48.132 (at most 54)
   SIGNOFF OPEN offing_rse (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
   levels, faults, record

The sign-off took about 2 h 15 min, most of it in the routing check's tiles and the constraint audit of
``scan_shift`` at SS.

.. list-table:: Figures of ``signoff-da28090`` against ``signoff-b4f4965``
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``power_mw`` (workload, 900 MHz, TT)
     - 64.092
     - 48.132
   * - macro power (mW)
     - 36.944
     - 21.927
   * - ``func_hi_7200`` setup SS, TT, FF (ps)
     - +45.5, +185.4, +249.0
     - +44.2, +173.7, +232.5
   * - ``func_hi`` setup SS, TT, FF (ps)
     - +83.6, +212.6, +276.3
     - +71.4, +200.9, +259.7
   * - ``func_lo`` setup SS, TT, FF (ps)
     - +289.4 at SS
     - +277.2, +406.7, +465.5
   * - ``scan_shift`` setup SS, TT, FF (ps)
     - +755.1 at SS
     - +769.3, +805.1, +824.5
   * - hold SS, TT, FF, functional modes (ps)
     - +43.0, +23.4, +10.2
     - +33.9, +16.8, +9.5
   * - hold SS, TT, FF, ``scan_shift`` (ps)
     - +10.2 at FF
     - +31.3, +19.2, +9.8
   * - IR drop VDD, VSS
     - 1.72%, 1.72%
     - 0.98%, 1.06% (7.4 mV)
   * - register skew, port skew, clock slew at TT
     - 28.4, 13.0, 29.3 ps
     - 27.7, 13.1, 28.8 ps
   * - cells after synthesis, placed
     - 48,928, 61,694
     - 49,118, 59,784
   * - coverage, lines and branches
     - 99.33%, 98.81%
     - 99.33%, 98.81%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The IR drop fell with the power, since the macros' clock-pin energy no longer flows in every cycle. The worst
VSS node now lies at a tree buffer beside the register files (``clkbuf_leaf_318``, 140.7 um, 4.9 um).

Project checks
--------------

``make release-checks`` on the final layout, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: every one of the 16 chains shifts its pattern unchanged on the final netlist
   * - clocks, three functional modes at SS and FF
     - pass: ``func_hi_7200`` 256.2 to 289.4 ps, skew 33.1 ps at SS, 154.7 to 178.0 ps at FF; ``func_lo``
       290.0 to 323.2 ps at SS; the eleven SRAM clock pins 262.7 to 277.0 ps at SS; port registers +15.5 ps
   * - floorplan and scan targets
     - pass: placed utilization 36.4%, 12,420 scan flops in 16 chains
   * - four-state reset
     - pass: every control output known from the first ``clk_mc_hi`` edge after a 10 ns reset
   * - hand-off views and pin order
     - pass: six views, 3,770 port arcs each, worst +1.09 ps; the bad LEFs fail as they must
   * - rate switch, RTL and netlist without delays, both grades
     - pass: phases 588 and 555 ps, at most 4.24 and 4.09 ``clk_mc_lo`` cycles to the new source's first edge
   * - rate switch, SS delays
     - phases met at both grades; switch at most 4.61 and 4.45 cycles (report 5.80 and 5.64); the bench's
       rate-write latency case fails (7 edges against 6), listed
   * - rate switch, FF delays
     - one high phase 1 ps under at each grade (587 and 554 ps), listed; the same bench case fails

.. code-block:: text

   RATE MONITOR ERROR at 3.860 ns: clk_mc high for 587.0 ps
   670.680 ns: error: rate write to hi: host_req_ready fell 7 clk_mc edges after the crossing started, later than 6
   CHECK FAIL: rate switch on the netlist build/flow/final/offing_rse.v, min delays of
   build/checks/rate_switch/offing_rse_fast.sdf at 1.176 ns: 10 misses

``make signoff`` therefore exits non-zero on the listed rate switch row alone. Release 2.0 missed the phase floor
at SS and met it at FF; on this layout it is the other way round, by the same 1 ps of rounding.

What was not checked
--------------------

- The power and IR figures rest on the kit's abstract SRAM views and are estimates.
- No sign-off run was made on the trials; the release run is the first sign-off of the gated layout.
