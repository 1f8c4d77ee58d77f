Recovering the outline
======================

The recorded sign-off run placed the netlist in a 711.45 x 142.29 um die, held there by a least core
height of 140 um. The plan's revision asks for the smallest 5:1 outline that routes, with the datapath laid
out in byte slices and the lookup and ordering logic beside the remap SRAMs. Each trial below was placed
with the flow's settings and globally routed without a clock tree (``flow/route_estimate.tcl``, every layer
reduced by 25%). The crossing count is the number of signal nets whose pins lie on both sides of the
busiest vertical line of the placed core (``flow/crossings.tcl``), which the core height must carry on its
horizontal layers: about 4,300 usable tracks at 94 um, by the plan's figure.

Byte slices at the upright SRAM height
--------------------------------------

The first four trials used the netlist of the recorded run (61,054 cells) in the 481.95 x 96.39 um die
that the upright SRAMs allow. The byte slices held each datapath register bank's flops, with the gates
that serve them alone, in regions under the data pins of the port that the bank serves. The placer closes
a region to every cell outside its group, so each slice was sized to its own cells. The control trials
also held the remap, tracker, swap and issue logic in one region, found by the registers in each gate's
fan-out. The code of these trials is ``runs/byte_slices_trial.patch``, against commit ``23b4a45``.

+-------------------+--------------------------------------------+-----------+------------+----------+
| run               | placement                                  | crossings | overflow   | usage    |
+===================+============================================+===========+============+==========+
| place-free-94     | no regions                                 | 7,283     | 871,422    | 55.8%    |
+-------------------+--------------------------------------------+-----------+------------+----------+
| place-slices-94   | byte slices                                | 7,700     | 1,111,567  | 72.9%    |
+-------------------+--------------------------------------------+-----------+------------+----------+
| place-control-94  | byte slices, control in the middle band    | 8,453     | 1,368,524  | 84.6%    |
+-------------------+--------------------------------------------+-----------+------------+----------+
| place-control-e94 | byte slices, control beside the SRAMs      | 9,530     | 1,117,079  | 84.2%    |
+-------------------+--------------------------------------------+-----------+------------+----------+

The slices made every count worse. Of the 7,283 nets across the middle of the free placement, 3,013 run
between gates inside the data and control cones and only a few hundred carry the port data that must cross.
The largest groups are between the tracker and the swap control (about 640), inside the swap, the host
interface and each issue queue, and between the issue queues. Holding the control in one block beside the
SRAMs moved the busiest line onto the block's edge, where 9,530 nets cross: the tracker's and the swap's
gates reach registers of the datapath within four levels, so about a third of their logic stayed outside
the block, and every select, enable and compare between the block and the banks crosses that edge. The
slices were not kept.

Core height with the clock-gated netlist
----------------------------------------

With the register banks clock-gated and the tracker at 24 entries (48,387 cells), the free placement was
tried at five heights:

+-------------------+--------------------+-------------+-----------+------------+----------+-------------+
| run               | die (um)           | utilization | crossings | overflow   | usage    | WNS placed  |
+===================+====================+=============+===========+============+==========+=============+
| place-gated-94    | 481.95 x 96.39     | 28.1%       | 6,815     | 641,119    | 49.2%    | -56.5 ps    |
+-------------------+--------------------+-------------+-----------+------------+----------+-------------+
| place-gated-115   | 585.90 x 117.18    | 18.9%       | 5,120     | 184,572    | 40.2%    | -163.6 ps   |
+-------------------+--------------------+-------------+-----------+------------+----------+-------------+
| place-gated-120   | 611.55 x 122.31    | 17.3%       | 4,453     | 19,067     | 29.5%    | -119.9 ps   |
+-------------------+--------------------+-------------+-----------+------------+----------+-------------+
| place-gated-125   | 635.85 x 127.17    | 16.0%       | 4,266     | 5,771      | 24.6%    | -97.4 ps    |
+-------------------+--------------------+-------------+-----------+------------+----------+-------------+
| place-gated-130   | 661.50 x 132.30    | 14.8%       | 4,375     | 4,651      | 23.4%    | -133.1 ps   |
+-------------------+--------------------+-------------+-----------+------------+----------+-------------+

Utilization is the floorplan's figure at the start, and slack is setup in func_hi at SS with ideal clocks,
before any repair. The recorded layout's 140 um core overflowed 3,291 in the same measure and routed clean.
At 125 um the overflow is of that order, and the whole flow of the gated netlist at 125 um routed with no
violation (run ``route-gated-125``), so the least core height is now 125 um: a die of 80,861 um2 against
101,232 um2 before. The area goal of 27,200 um2 stays open. The upright SRAMs alone would allow a 94 um core,
but this netlist puts about 6,800 nets across the middle of such a core against about 4,300 tracks.
