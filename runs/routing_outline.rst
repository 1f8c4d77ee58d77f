Outline for routing
===================

The detailed route of the 481.95 x 96.39 um strip diverged (see the record of the whole-placement route).
Counting, for every vertical line across the placed core, the signal nets whose pins lie on both sides of
it showed the cause. In the middle of the core 7,454 nets cross a line 94 um long, which offers about
6,000 horizontal tracks on M2, M4 and M6 before the power grid, pin access and the router's 25% reserve
take their share. Spreading the same cells more thinly does not lower that count, since it is set by how
the netlist divides, not by the width of the block. Only a taller core adds horizontal tracks.

The data pins of the 256-bit ports first moved from the centre of their edges to the whole of their edge
regions, in byte order, so that the datapath could lay out in byte columns (run ``place-spread-pins``).
The placer still gathered the logic in a block about 200 um wide, because the datapath registers hang on
the select and enable nets of the control logic, and the count in the middle stayed at 7,454.

At the same utilization rule a 5:1 outline grows in both directions. Five trial outlines went through
placement and global routing, with the port data spread and with it packed at the centre:

+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| run                | die (um)           | utilization | overflow   | wire  | WNS ps  | TNS ps      |
+====================+====================+=============+============+=======+=========+=============+
| place-spread-pins  | 481.95 x 96.39     | 30.4%       | 842,573    | 2.04 m| -53.7   | -873        |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| place-packed-120   | 611.55 x 122.31    | 18.8%       | 560,381    | 1.68 m| -0.2    | 0           |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| place-spread-120   | 611.55 x 122.31    | 18.8%       | 104,411    | 2.48 m| -326.6  | -451,046    |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| place-packed-140   | 711.45 x 142.29    | 13.8%       | 346,475    | 1.77 m| +42.9   | 0           |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| place-spread-140   | 711.45 x 142.29    | 13.8%       | 3,291      | 2.07 m| -137.2  | -31,531     |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+
| place-spread-190   | 961.20 x 192.24    | 7.5%        | 939        | 1.89 m| -227.5  | -268,012    |
+--------------------+--------------------+-------------+------------+-------+---------+-------------+

Overflow is the global router's total over all gcells and layers, with every layer reduced by 25% and
without a clock tree. Slack is the placed setup slack at SS in func_hi with ideal clocks and before any
timing repair. With the port data packed, the logic stays in one block at the centre and overflows even at
140 um. With it spread, a core 140 um tall routes globally with little overflow, so the flow now holds
the core to at least 140 um (``least_core_height``), and the utilization at the start falls to 13.8%
against the specification's 52%. The spread pins lengthen the port paths: the worst placed paths run from
fast_cmd_ready and slow_cmd_ready into the issue queues' entry state, and from the tracker into the issue
queues, which timing repair after the clock tree has to recover.

Not tried: region constraints that hold each byte column of the datapath under its pins, which could lower
the count in the middle and bring the core back towards 94 um; and RTL that keeps less wide state in flops.
