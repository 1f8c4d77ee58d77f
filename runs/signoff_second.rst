Second whole sign-off run
=========================

The whole sign-off, with ``--record``, started on the layout of commit ``485101b`` with the bench of
commit ``457f1a2`` (run ``signoff-457f1a2``): the flow after the fixes of the first run, through the ECO
stage. It had not ended when work on this revision stopped, after 1 h 25 min, and the stop ends it, so
it records no row in ``runs/signoff.csv``. The checks that had ended:

.. code-block:: text

   PASS  lock, size, structure, bench, design, coverage, equiv, rtl, mutants
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  parasitics, corners
   FAIL  gatesim      23 of 24 items passed
         fail final/test=hazards: ... scan_out is 0x7d3e in operation
   FAIL  electrical   15 of 19 items passed
         fail slew/func_hi/SS: 13 pins over; worst rebuffer34/A 0.3461 ns (at most 0.32)
         fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        65 of 69 items passed
         fail setup/func_hi/SS: -0.73171 ns, u_regs/cross_address[2] to u_regs/meta_base[2];
         292 of 26659 endpoints miss

Not reached before the stop: power, IR drop, routing, clocks, sdc, constrained, exceptions, macros and
record. Every check that failed in the first run and has ended here now passes, except electrical.

Diagnosis:

- gatesim: the hazards run takes register accesses in test mode, where the gate on ``test_mode`` passes
  the chain to ``scan_out``, and the bench checked ``scan_out`` there too. The bench now checks it only in
  operation (commit ``ea5356d``); sign-off's bench and gate simulation then passed all runs on both
  netlists (``signoff run --only bench,gatesim``).
- slack: the crossing paths from the AHB side to the register file, bounded by one ``clk_mc_hi`` period,
  carry up to 25 hold buffers each. The ECO round in ``scan_shift`` put them there: in that mode both
  trees take ``scan_clk``, about 200 ps apart, so these functional paths, which a shift never uses, read
  as hold misses. The round in ``func_hi`` had run first and did not see them. Run in the other order
  (run ``eco-shift-first``), the ``func_hi`` round found setup at -720 ps and could not take the buffers
  out. The ``scan_shift`` round is therefore left out of the flow, and shift hold stays open as in the
  first run. The paths need their own treatment in ``scan_shift`` (a scan clock of its own for each tree,
  with the paths between the trees bounded and free of hold), since no chain crosses the trees.
- electrical: the gates on the scan outputs drive the ports with no buffer, and 13 pins of long nets
  are over the 320 ps slew limit at SS. Neither is mended yet.
- The early run of commit ``eab75cf`` also found two exceptions on ``scan_out`` in the functional modes
  that match no path since the gates hold the outputs low; they were removed, and the early run passes.
