First whole sign-off run
========================

The whole sign-off ran once on the routed layout of commit ``2354134`` (run ``signoff-2354134``), before
the ECO stage existed, with the detailed route as the final database. It ended ``SIGNOFF FAIL`` with 18
checks passed, 11 failed and 5 not applicable. It took 2 h 49 min on a machine shared with layout runs.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (15): load_slew27824, u_clk_mux/u_combine and 13 more
   FAIL  crossings    9 of 10 items passed
         fail reset/mc_rst_n: mc_rst_n to u_regs.request: stage 1 of 2 (u_regs.request) must feed one
         flip-flop of its own clock and nothing else
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 715 of 'Max. vertical width of M6 : 640nm' at (457.68, 62.33) ...
   ERROR power, ir    the workload fails on the final netlist: scan_out is 0xffff in operation
   FAIL  electrical   slew: 16 pins over 0.32 ns at SS; port_buffers: 20 ports meet logic with no buffer
   FAIL  slack        setup/scan_shift/SS -0.029 ns (mc_rst_n to u_swap/merge_bytes[981]);
                      hold/scan_shift/SS -0.226 ns (u_regs/request to u_regs/u_request_sync/stage[0])
   FAIL  clocks       tree: clk_mc_hi drives 2 registers with no tree between;
                      slew/TT 73.8 ps (at most 60), 7 of 12,878 pins over
   FAIL  routing      nothing fails under the pending row offing_rse:routing: remove the row
   ERROR record       runs/signoff.csv has no row for offing_rse

Both functional modes met setup and hold at every corner: func_hi setup +6.6 ps at SS and hold +12.4 ps at
FF, func_lo setup +212.4 ps. The route itself was clean (no router violation, 1.71 m of wire), LVS, the
grid, equivalence with the RTL, the bench on the RTL, coverage and mutants passed.

Each failure and its fix in the next layout:

+-------------------+-------------------------------------------------+-------------------------------------------------+
| check             | cause                                           | fix                                             |
+===================+=================================================+=================================================+
| gatesim, power,   | the stitched chains drive ``scan_out`` in       | an AND gate with ``test_mode`` holds each scan  |
| ir                | operation; the interface specifies 0            | output low in operation (``flow/stitch.tcl``)   |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| placement         | the placement regions stayed in the database    | removed after global placement                  |
|                   | while repair and legalization moved cells       |                                                 |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| crossings         | the raw ``mc_rst_n`` cleared a ``clk_fab`` flop | its own synchronizer, ``u_mc_fab_rst_sync``     |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| drc               | M5 to M8 via stacks left 1.54 um tall M6 pads   | three rows of cuts a stack; the pads are 282 nm |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| electrical        | no repair on extracted parasitics; ports        | the ECO stage (``repair_routed_timing``) and    |
|                   | without buffers                                 | ``buffer_ports``                                |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| slack, scan_shift | shift paths are timed in scan_shift alone, and  | an ECO round in scan_shift; the reset bound in  |
|                   | the reset bound of one clk_mc_hi period reached | scan_shift is 4 ns, the scan ports' budget      |
|                   | the synchronous reset logic across the die      |                                                 |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| clocks            | the mux's enable chains hung on the clock pins; | one SLVT buffer for each chain; a sink slew     |
|                   | seven leaves slow at TT                         | target of 45 ps                                 |
+-------------------+-------------------------------------------------+-------------------------------------------------+
| routing, record   | a stale pending row; no recorded run            | row removed; the whole run is made with         |
|                   |                                                 | ``--record``                                    |
+-------------------+-------------------------------------------------+-------------------------------------------------+
