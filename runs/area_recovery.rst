Area recovery
=============

The diagnosis of release 1.0 (``runs/cut_diagnosis.rst``) found a quarter to a third of the nets across
the busiest line of the core to be scan links, and traced them to the chain order: the chains ran along the
rows, with a link across the whole core at each row end, and the placement was run again after stitching,
so those links also spread each row's flops along the core. The fix is in the flow alone, and the netlist,
the RTL and the pin order of review row R22 are those of release 1.0.

Change
------

``flow/stitch.tcl`` now orders the clk_mc flops up and down columns 2 um wide, and within a column by
height. A link between two flops of a column crosses a vertical line inside it about every second time, so
the column is kept narrow. The chains are stitched after the last global placement, which no longer runs
again on them, and each scan output gate starts at its chain's last flop. ``flow/scan_links.tcl`` joins a
scan input that repair hung on a leaf of a buffer tree back to its flop's output, which moved 41 scan
inputs at 125 um.

The release netlist placed with the old and the new chains, at the placement stage:

+-------------+------------------------------+-----------------------------+
| core height | nets across the busiest line | global route overflow       |
|             | (release flow, changed flow) | (release flow, changed flow)|
+=============+==============================+=============================+
| 94 um       | 6,815 to 1,870               | 641,119 to 235              |
+-------------+------------------------------+-----------------------------+
| 115 um      | 5,120 to 1,624               | 184,572 to 81               |
+-------------+------------------------------+-----------------------------+
| 125 um      | 4,266 to 1,647               | 5,771 to 89                 |
+-------------+------------------------------+-----------------------------+

The estimate from the diagnosis was about 1,050 nets at 125 um, the scan links that crossed. The measured
gain is 2,619 nets, because the row-wise chains had also drawn the placement out along the core. At the
busiest line at 125 um the scan kind fell from 1,078 nets to 56, repair buffer nets from 1,753 to 668, and
data between units from 521 to 89 (``runs/cut_diagnosis/place-gated-125.txt`` and
``place-chains-125.txt``). At the 88 um floor the busiest line holds 792 repair buffer nets, 331 addresses
and compare results, 272 other control and 195 port data (``place-floor-88.txt``).

Trials
------

Every trial is the release netlist through the changed flow to global route, without a clock tree, with
every layer reduced by 25% (``make route-estimate``). Slack is setup in func_hi at SS with ideal clocks,
before any timing repair.

+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| run                | die (um)              | crossings | M2 ovfl | M4 ovfl | M6 ovfl | total    | usage  | WNS placed |
+====================+=======================+===========+=========+=========+=========+==========+========+============+
| place-gated-125    | 635.85 x 127.17       | 4,266     |         |         |         | 5,771    | 24.6%  | -97.4 ps   |
| (release 1.0 flow) |                       |           |         |         |         |          |        |            |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-chains-125   | 635.85 x 127.17       | 1,647     | 14      | 14      | 60      | 89       | 12.2%  | -174.0 ps  |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-chains-120   | 611.55 x 122.31       | 1,636     | 1       | 11      | 38      | 52       | 12.9%  | -78.6 ps   |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-chains-115   | 585.90 x 117.18       | 1,624     | 9       | 21      | 50      | 81       | 13.8%  | -127.2 ps  |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-chains-105   | 535.95 x 107.19       | 1,735     | 8       | 4       | 43      | 55       | 15.8%  | -44.7 ps   |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-chains-94    | 481.95 x 96.39        | 1,870     | 27      | 73      | 135     | 235      | 18.6%  | -106.4 ps  |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+
| place-floor-88     | 450.90 x 90.18        | 1,909     | 24      | 62      | 103     | 189      | 21.5%  | -156.1 ps  |
+--------------------+-----------------------+-----------+---------+---------+---------+----------+--------+------------+

Every trial overflows far less than the 125 um reference of release 1.0, which routed clean, so the
smallest, the upright floor of row R31, was routed in detail. The placed slack moves by 130 ps between
heights with no trend, and is repaired later in the flow. The busiest line carries 21.7 nets per um at
88 um, against about 34 that routed before.

Routed outline
--------------

The whole flow at the floor (run ``route-floor-88``) routed with no violation and no antenna violation.
After the ECO stage func_hi has +59.6 ps of setup slack and +14.6 ps of hold slack, func_lo +264.8 ps of
setup, and scan_shift +12.3 ps of hold, all by the flow's own timer. The clk_mc insertion is 281.6 ps at
SS, so the ECO stage's clock gate step found nothing to change. A whole flow at 94 um with the SRAMs under
the 8 um strip (run ``route-chains-94``) also routed clean, with +28.6 ps of setup.

+--------------------------------+------------------------+--------------------------+
|                                | release 1.0 (125 um)   | route-floor-88           |
+================================+========================+==========================+
| die                            | 635.85 x 127.17 um     | 450.90 x 90.18 um        |
+--------------------------------+------------------------+--------------------------+
| die area                       | 80,861 um2             | 40,662 um2 (-49.7%)      |
+--------------------------------+------------------------+--------------------------+
| core                           | 633.69 x 125.01 um     | 448.74 x 88.02 um        |
+--------------------------------+------------------------+--------------------------+
| utilization at the start       | 16.0%                  | 32.1%                    |
+--------------------------------+------------------------+--------------------------+
| nets across the busiest line   | 4,266                  | 1,909                    |
+--------------------------------+------------------------+--------------------------+
| repair buffers                 | 17,063                 | 6,010                    |
+--------------------------------+------------------------+--------------------------+
| hold buffers                   | 2,483                  | 4,829                    |
+--------------------------------+------------------------+--------------------------+

The hold buffers are split by the endpoint that they delay with ``scripts/buffer_report.py``: 680 on flop
to macro paths, 3,032 on other flop to flop paths and 1,117 on scan inputs. Row R25's estimate of about
1,000 flop to macro hold cells holds. The scan inputs now sit next to the flop before them, so shift paths
that had the delay of a long wire before need a hold buffer, and the shorter wires of the compact placement
add hold buffers on functional paths too. The release 1.0 hold buffers were not split, since that layout
is not kept.

What was not done
-----------------

- No RTL change was made. The largest unit pairs (the swap's merge buffer to both issue queues and the line
  buffers, the tracker and the swap control) still cross, but the core is now at the height of the upright
  SRAMs, which no change of the netlist can lower.
- No power strap was removed: the core reached the floor with every strap in place, so the grid lever of row
  R30 was not needed, and the IR drop at the smaller core is measured with the full grid.
- The turned SRAMs stay out of reach, so the die area goal of 27,200 um2 stays open at 40,662 um2.
