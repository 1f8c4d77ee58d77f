Fourth whole sign-off run
=========================

The whole sign-off, with ``--record``, ran on the routed layout of commit ``6df3c66`` at commit ``f0c5f85``
(run ``signoff-f0c5f85``): the clock-gated netlist of 48,380 cells by sign-off's count, the trees behind the
clock gates built first, a core 125 um tall, and ``scan_shift`` timed for hold at every port and register
with the shift repaired ahead of ``func_hi``. It took 2 h 17 min at ``-j 8``. It ended ``SIGNOFF FAIL``:
26 checks passed, one failed and one is open on a pending row, and its 19 figures were written to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock size structure design bench coverage equiv rtl gatesim mutants
   PASS  crossings lvs drc power grid parasitics slack corners placement macros
   PASS  ir           drop/VDD 2.7299 % (at most 3), drop/VSS 2.581 %
   PASS  clocks       24 of 24: tree slew at TT 31.4 ps (at most 60), port skew 35.1 ps at SS (at most 58.8)
   PASS  constrained  26 of 26   PASS  exceptions  3 of 3   PASS  sdc  32 of 32
   PASS  routing      6 of 6
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: slow_rsp_valid
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 80861 (at most 27200) [open: ...]
   figures: setup_slack_ns=0.024533 hold_slack_ns=0.010615 synth_cells=48380 cell_area_um2=10367.2
            core_area_um2=79217.6 die_area_um2=80861 power_mw=67.9564 excepted_endpoints=9503

Timing passed in all three modes at SS, TT and FF. ``func_hi`` setup is +24.5 ps at SS (``slow_cmd_ready``
to ``u_issue_slow/entry_valid[0]``), hold +10.6 ps at FF; ``func_lo`` setup is +205.0 ps at SS; ``scan_shift``
hold is +10.6 ps at FF. Against the third run, the scan_shift constraints now time every port for hold, no
exception is left without a path, the excepted endpoints fell from 22,190 to 9,503, no pin is over the slew
limit, and power fell from 69.3 to 68.0 mW.

The one failure: ``slow_rsp_valid`` reaches an AND gate with no buffer between. Its port buffer stood in
the placed layout and was taken out by setup repair in the clock tree stage, on a critical path. The flow's
slew and load reports do not look at port buffers, so the flow did not see it. Holding every port buffer
through the repairs of the clock tree, route and ECO stages cost setup (-48.6 ps after the tree, -10.4 ps
after the ECO stage, run ``eco-port-held-all``). The ECO stage now gives such a port a buffer again at the
start of each round and holds it through the round (run ``eco-port-restore``: ``func_hi`` +8.0 and +11.0 ps
in the flow's timing, no slew violation in any mode); that layout has not had a whole sign-off run.

The project's own checks on the layout of this run: the scan shift simulation passes all 16 chains on the
final netlist; the clock check with placement parasitics reads a ``clk_mc`` insertion of 288.8 to 350.0 ps
at SS in ``func_hi``, at the 350 ps limit, and 61.2 ps of skew (run ``clocks-6df3c66``).
