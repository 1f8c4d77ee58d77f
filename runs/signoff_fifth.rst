Fifth whole sign-off run (release 1.0)
======================================

``make signoff`` ran from a clean checkout of commit ``dc5a3cc`` into an empty build folder (run
``signoff-dc5a3cc``). The flow rebuilt the layout from synthesis to GDS in 13 minutes, with the same DEF as
the working build byte for byte (sha256 ``a4a8c053...``), and the sign-off itself took 2 h 26 min at
``-j 8``, 2 h 39 min in all. It is the layout of commit ``7603e18``, in which the last ECO step upsizes the
clock gate behind the latest ``clk_mc`` registers, with the testbench of commit ``dc5a3cc``, whose
``resets`` run has every reset case of the specification. The run ended ``SIGNOFF OPEN``: 27 checks
passed, and the one open item is the die area goal, which stands in ``signoff/pending``.

.. code-block:: text

   PASS  lock size structure design bench coverage equiv rtl placement gatesim mutants drc lvs
   PASS  power grid parasitics corners crossings macros exceptions constrained sdc routing
   PASS  electrical   19 of 19 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           drop/VDD 2.7299 % (at most 3), drop/VSS 2.581 % (at most 3)
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 80861 (at most 27200) [open: ...]
   SIGNOFF OPEN offing_rse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

+-------------------------------+-------------------+-------------------+-------------------+
| worst slack (ps)              | SS                | TT                | FF                |
+===============================+===================+===================+===================+
| ``func_hi`` setup, hold       | +24.2, +40.5      | +159.4, +22.6     | +229.6, +10.6     |
+-------------------------------+-------------------+-------------------+-------------------+
| ``func_lo`` setup, hold       | +205.0, +40.5     | +365.2, +22.6     | +435.4, +10.6     |
+-------------------------------+-------------------+-------------------+-------------------+
| ``scan_shift`` setup, hold    | +720.1, +40.5     | +798.4, +22.6     | +820.1, +10.6     |
+-------------------------------+-------------------+-------------------+-------------------+

Against the fourth run (``signoff-f0c5f85``, layout of commit ``6df3c66``), electrical now passes: every
switching input meets a buffer, since the ECO stage restores a port buffer that setup repair took out.
The clock skew at the registers fell from 54.8 to 45.5 ps and the port skew from 35.1 to 24.3 ps, with
the clock gate upsized. The rest is unchanged within 0.4 ps: 81,414 timed endpoints, 31 exceptions over
9,503 endpoints, clock slew 31.2 ps at TT (at most 60), 67.96 mW on the workload at TT (35.75 mW of it
in the SRAMs), cell area 10,367 um2, 1,566 mm of wire and no router violation. Coverage is 99.34% of lines
and 98.84% of branches, and 28 of 30 mutants are caught (control 20 of 20), with the same two survivors
as before. Gate-level simulation passes all 12 bench runs on both netlists from every start.

The figures of the run are in ``runs/signoff.csv``. The project's checks on the same layout: the clock
check passes in every mode and corner (run ``clocks-7603e18``), the scan shift simulation passes all 16
chains (``scan-shift-7603e18``), the hand-off views build, and every view arc agrees with the block within
2 ps but the setup of ``fast_rsp_valid`` at SS (``handoff-7603e18``). The rate switch check fails with
delays on 584 ps high phases of ``clk_mc_hi`` (``rate-switch-096744d``).

Open: the die is 80,861 um2 against the goal of 27,200, and the utilization 16.0% at the start against
52%. Both stay on the pending list with their causes.
