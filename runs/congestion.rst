Congestion and the outline
==========================

Global routing of the quarter-turned floorplan at 52% (runs ``place-turned-52`` and
``route-turned-52``) asked for 131% of the signal tracks, 86% of the die asked for more than
detailed routing can fill, and all of the shortage lay on the horizontal layers:

.. code-block:: text

   Layer    Resource   Demand    Usage (%)
   M2       516598     1338168   259.03%
   M3       745594      456671    61.25%
   M4       564610     1048449   185.69%
   M5       655259      259329    39.58%
   M6       405950     1190563   293.28%
   M7       494332      145285    29.39%

The half-perimeters of the placed nets summed to 2.04 m horizontally and 0.26 m vertically, eight
to one in a die of five to one. The port data were not the cause: packing the 256-bit port pins at
the centre of their edges, so that each byte lane runs straight north to south, left the usage at
131%. The logic is connected widely enough that, spread along a strip 74 um tall, it crosses the
short dimension far less than the long one. At 40% (run ``place-turned-40``) the usage fell to 90%,
but the horizontal layers still asked for 124 to 189%.

With the SRAMs upright (see the pin access record) the first arrangement put them beside the line
buffers in the middle of the die (run ``place-upright-flank``). Each upright SRAM is a wall 84 um
tall for M2 and M4, and the worst gcells lay in the 8 um strip above them, where the traffic
between the two halves of the die passed. Moved to the east end, where they divide no logic, the
SRAMs left a usage of 47% (run ``place-upright-east``). Spreading the cells further with a
placement density of 0.42 (run ``place-upright-spread``) lengthened the wires and raised the usage
to 66%, so the density stays at 0.62. At that density the logic gathers in a block some 200 um wide
around the port data, and the SRAMs at the east end stood 80 um from it, with their address paths
30 to 64 ps short. The kept floorplan (run ``place-upright-adjacent``) stands them one channel east
of the last slow-tier pin, next to the block.

+------------------------+---------+-------+-------+-------+---------+-------------+
| run                    | all     | M2    | M4    | M6    | WNS ps  | TNS ps      |
+========================+=========+=======+=======+=======+=========+=============+
| route-turned-52        | 131%    | 259%  | 186%  | 293%  | -297.1  | -333,347    |
+------------------------+---------+-------+-------+-------+---------+-------------+
| place-turned-40        | 90%     | 147%  | 124%  | 189%  | -211.0  | -155,682    |
+------------------------+---------+-------+-------+-------+---------+-------------+
| place-upright-flank    | 70%     | 103%  | 89%   | 107%  | -336.7  | -519,765    |
+------------------------+---------+-------+-------+-------+---------+-------------+
| place-upright-east     | 47%     | 66%   | 75%   | 81%   | -224.0  | -50,298     |
+------------------------+---------+-------+-------+-------+---------+-------------+
| place-upright-spread   | 66%     | 98%   | 106%  | 113%  | -208.2  | -236,573    |
+------------------------+---------+-------+-------+-------+---------+-------------+
| place-upright-adjacent | 45%     | 63%   | 71%   | 78%   | -177.5  | -43,803     |
+------------------------+---------+-------+-------+-------+---------+-------------+

Slack is the placed setup slack at SS in func_hi with ideal clocks. The usage of the kept floorplan
is an average: the router reports that a third of the die still asks for more than detailed
routing can fill, in a band some 100 um wide around the centre where the port data, the line
buffers and the tracker meet, and up to 874% at the pin edges of the register files. A detailed
route of every net showed that the band does not route (see the record of the whole-placement
route). The usage figures come from global routing with a 25% reduction of every layer and without
a clock tree, so the clock net is routed as a signal.
