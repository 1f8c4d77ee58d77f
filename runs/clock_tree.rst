Clock trees and port paths
==========================

The first clock tree on the 711.45 x 142.29 um outline (run ``cts-first``) was built from the clock
pins. Placement had left the clk_mc mux some 250 um from its pins, so the builder put three levels of
buffers on ``clk_mc_lo`` ahead of the mux and balanced both sources through it:

.. code-block:: text

   Clock net "clk_mc_hi": Latency 392.8 - 401.8 ps, skew 9.0 ps
   Clock net "clk_mc_lo": Latency 114.9 - 415.1 ps, skew 300.1 ps

With the insertion above the 350 ps limit and setup 65 ps short after repair (its detailed route itself converged to no violation, run
``route-first``), the worst paths ran from
``slow_cmd_ready`` and ``slow_rsp_valid`` into the slow issue queue and the response buffer, 200 to 350 um
away, and from output port registers that placement had left up to 490 um from their pins.

Three changes followed. The mux cells and their enable chains are held to a 12 x 4.3 um region beside
the clock pins at the south centre, and the clk_fab test mux to one beside ``clk_fab``. The tree is
rooted at each mux's output. The registers that drive output ports are held to the 8 um north strip and
the 6 um south strip of the floorplan. Moving each port's control pins to the middle of its data as well
(run ``cts-mid-control``) gave the best timing, but drew the control logic into the datapath: 6,360 nets
crossed the busiest line of the core, global routing left 82,989 gcells of overflow, and its detours cost
550 ps (run ``route-mid-control``). With the control pins at the east end of each port's data, the count
fell to 4,825 and the overflow to 3,913 (run ``place-end-control``).

+---------------------+------------------+----------+--------+--------+----------+
| run                 | insertion (SS)   | skew     | WNS ps | TNS ps | hold ps  |
+=====================+==================+==========+========+========+==========+
| cts-first           | 393 to 402 ps    | 9 ps     | -64.9  | -25188 | +9.9     |
+---------------------+------------------+----------+--------+--------+----------+
| cts-mid-control     | 331 to 342 ps    | 10 ps    | +23.8  | 0      | +9.8     |
+---------------------+------------------+----------+--------+--------+----------+
| cts-end-control     | 306 to 321 ps    | 15 ps    | +5.2   | 0      | +9.6     |
+---------------------+------------------+----------+--------+--------+----------+

Insertion runs from the clock pin through the mux to the registers, at SS in func_hi, with parasitics
estimated from placement (``make check-clocks``). Slack is after the tree and repair at both corners.
