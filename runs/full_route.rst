Detailed route of the whole placement
=====================================

The macro-net trials prove pin access but not the routing of the whole design. One detailed route of
every net of the latest placement (run ``route-full-adjacent``, placement density 0.62, no clock
tree, so the clk_mc net of 12,464 pins was routed as a signal) ended after the first pass with
7,596,209 violations, and the router stopped, reporting that 76,122 nets met in more places than
its rounds can part:

.. code-block:: text

   473208 Short            M6
    84569 Short            M2
    73120 Short            M4
    46506 Lef58EolKeepOut  M5
    46199 Lef58EolKeepOut  M4

All but 2 of the M6 shorts are between signal nets, and 99.8% of the markers lie between x = 120 and
x = 320 um, in the block that the logic forms at this density. Global routing had put the average
usage at 46% only because most of the die around that block is empty.

Spreading the same cells over the die with a density of 0.35 (run ``place-spread-35``) nearly
doubled the wire, from 1.89 m to 3.58 m, and raised the global-route usage to 89%, with 123 to 175%
on the horizontal layers. That run was not routed further, since its global route already shows
more shortage than the first.

+----------------------+---------+-----------+--------+-------+---------+
| run                  | density | wire      | usage  | M6    | WNS ps  |
+======================+=========+===========+========+=======+=========+
| route-full-adjacent  | 0.62    | 1.89 m    | 46%    | 78%   | +24.7   |
+----------------------+---------+-----------+--------+-------+---------+
| place-spread-35      | 0.35    | 3.58 m    | 89%    | 175%  | -202.0  |
+----------------------+---------+-----------+--------+-------+---------+

Neither packing nor spreading the logic inside the 481.95 x 96.39 um strip gives a layout that can
be routed. Packed, the block of about 200 x 94 um carries 1.89 m of wire, some 100 um of wire on
each square micron against about 125 um of tracks on M2 to M7 before power straps and pin access
take their share. Spread along a strip of fixed height, the wire grows with the width, so the wire
on each square micron stays the same, and it grows mostly on the horizontal layers, which are the
scarce ones. The routable area is therefore open. It needs a decision above the floorplan: a
taller outline than 5:1 allows, a larger die, or RTL that keeps less of its wide state in flops
(the issue queues' entry data, the swap merge masks and the tracker entries are most of the 12,900
registers).
