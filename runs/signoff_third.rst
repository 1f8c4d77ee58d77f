Third whole sign-off run
========================

The whole sign-off, with ``--record``, ran to its end on the routed layout of commit ``cb92831`` (run
``signoff-cb92831``): the flow from a clean build through the ECO stage in ``func_hi`` and the GDS merge,
with a scan clock for each tree in ``scan_shift`` and a buffer after each scan output gate. It took 4 h 0 min,
with layout experiments beside it for the last two hours. It ended ``SIGNOFF FAIL``: 24 checks passed,
4 failed, 1 open and 5 not applicable, and its 19 figures were written to ``runs/signoff.csv``. A clean
rebuild of the flow of commit ``f8785f2`` gives the same DEF byte for byte.

.. code-block:: text

   PASS  lock size structure design bench coverage equiv rtl gatesim mutants
   PASS  drc          3 of 3 items passed (258 rules ran)
   PASS  power        6 of 6 items passed: 69.29 mW on the workload, func_hi, TT
   PASS  lvs          7 of 7     PASS  grid  7 of 7     PASS  placement  4 of 4
   PASS  crossings    10 of 10   PASS  parasitics 3 of 3 PASS  corners  14 of 14
   PASS  ir           drop/VDD 2.7046 % (at most 3), drop/VSS 2.6393 %
   PASS  macros       11 of 11   PASS  clocks 24 of 24   PASS  sdc  32 of 32
   PASS  routing      6 of 6: 0 violations, 0 shorts, 0 of 84069 signal nets open
   OPEN  electrical   16 of 19 items passed
         fail slew/func_hi/SS: 6 pins over; worst scan_out_buffer29310/Y 0.4146 ns (at most 0.32)
         (the same 6 pins in func_lo and scan_shift at SS; TT and FF pass)
   FAIL  slack        69 of 71 items passed
         fail pending/hold/scan_shift/*: nothing fails under the pending row ...: remove the row
         fail pending/output_hold/scan_shift/*: nothing fails under the pending row ...: remove the row
   FAIL  constrained  25 of 26 items passed
         fail port_hold: 893 ports are timed against a clock for setup, with hold cut
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 32 exceptions match no path in any mode: set_false_path at
         constraints/scan_shift.sdc:68
   FAIL  record       fail pending/*: nothing fails under the pending row offing_rse:record
   figures: setup_slack_ns=0.00555 hold_slack_ns=0.01509 synth_cells=61047 cell_area_um2=11360
            core_area_um2=99393 die_area_um2=1.0123e+05 wire_length_um=1.6992e+06 power_mw=69.291

Timing: every item of ``slack`` passed in all three modes at SS, TT and FF. ``func_hi`` setup is +5.55 ps
at SS (``slow_cmd_ready`` to ``u_issue_slow/entry_blocked[3]``), hold +15.09 ps at FF; ``func_lo`` setup is
+211.4 ps at SS. ``scan_shift`` hold, which missed by up to 230 ps in the first run, now passes, so two of
the three slack-side failures are pending rows to remove. Clocks: tree slew at TT is 32.1 ps (at most 60),
port register skew 12.7 ps at SS against 58.8 ps.

Failures and their causes:

- electrical: the 6 pins are the port buffers of scan outputs and one repeater behind them. In the
  functional modes these nets are constant, so the ECO round in ``func_hi`` sizes their drivers for area
  and shrank them to BUFx2, which then drives up to 88 um of wire in ``scan_shift``. Holding those drivers
  mended the 6 pins, but the clock tree stage then shrank a buffer of the ``scan_en`` tree, and a sign-off
  run of ``electrical`` and ``slack`` on that layout found 14 pins at 0.340 ns there (run
  ``signoff-b0c501a-timing``, setup +8.0 ps). Holding the test trees too made things worse (runs
  ``eco-test-trees``, ``eco-test-trees-held``), so the flow stays as in this run. The flow's mode report
  now reads the limits with ``test_mode`` and ``scan_en`` freed, and names the same pins as sign-off on
  both layouts.
- constrained: ``scan_shift`` leaves out the hold of every scan flop's D pin, from ports too, so the
  functional inputs have setup and no hold in that mode. Timed from the ports, shift hold at D misses by
  4.2 ps on ``fast_rsp_data`` to ``u_resp/buffer_beat`` in the flow's timing (run ``sdc-shift-port-hold``).
- exceptions: of the two hold false paths between the trees in ``scan_shift``, the one from
  ``scan_clk_mc`` to the ``clk_fab`` tree's registers outside the chains matches no path; the flow's
  timing without it finds none either (run ``sdc-shift-port-hold``).

Project checks on the same layout: ``make check-scan-shift`` on the final netlist passes all 16 chains
(after the check learnt to follow ``test_mode`` through repair buffers, commit ``8a52a49``), and
``make check-clocks`` on the routed layout gives ``clk_mc`` insertion 290.0 to 323.7 ps, skew 33.7 ps and
port registers within +15.2 ps of the mean at SS (all within the limits).
