First synthesis of the complete RTL
===================================

The first synthesis of the complete RTL (run ``synth-first``) gave 80,253 cells, 16,572 of them
registers, and 16,533 um2 with the seven macros (5,045 um2). The estimate missed the 1,176 ps clock
by 167 ps on a path from the tracker's stage-3 group register to the tag SRAM's address pins. At the
starting utilization of 52% that area asks for a 5:1 die of about 406 x 81 um, against the 345 x
69 um that the plan assumed.

Most of the count is the cost of one register bit. Every plain flop maps to ``DFFHQNx1``, because the
only flop with a true output (``DFFHQx4``) has no scan twin, so each stored bit also takes an
inverter behind its QN pin and an ``AO32x1`` for its load enable. The three kinds made up 47,000 of
the 80,253 cells.

+--------------------+-------------------+---------------+
| cell               | first synthesis   | later RTL     |
+====================+===================+===============+
| cells              | 80,253            | 58,900        |
+--------------------+-------------------+---------------+
| registers          | 16,572            | 12,531        |
+--------------------+-------------------+---------------+
| area with macros   | 16,533 um2        | 13,506 um2    |
+--------------------+-------------------+---------------+
| estimated slack    | -167 ps           | +18 ps        |
+--------------------+-------------------+---------------+

The RTL was still changing while the floorplan was built. The later column is the synthesis that
the floorplan runs below used. Both counts stand under the locked ceiling of 100,000 cells, and the
later one is within a fifth of the planned 50,000 instances. The SLVT share is five cells, the
clock mux and the test clock mux, which the RTL places by name.
