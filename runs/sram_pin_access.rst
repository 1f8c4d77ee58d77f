Pin access to the remap SRAMs
=============================

The plan stands the three ``fakeram_256x128`` macros quarter-turned in a row under the north port
strip, with their pins facing south, and asks for one detailed route of the first trial placement
to prove that the router reaches those pins. The macro's pins are 24 nm squares on M4, and its M4
supply pins are stripes that begin 24 nm above them. Turned a quarter, the pins lie on a
horizontal edge, against the preferred direction of M4.

The first trial, a detailed route of the whole placement of run ``place-turned-52``, stopped before
routing: the router found no access point on any SRAM or register file pin (DRT-0073, 1,305 pins). The macros had been placed at positions
that put their pins between tracks, and the M5 straps of the grid covered part of the SRAM pin
edge. The macros now stand on a 48 nm grid (a 24 nm offset for the turned SRAMs), and the grid keeps
M5 1 um clear of the SRAM pin edge. Access points were then found for every pin.

The second trial (run ``trial-turned-52``) routed the 744 SRAM nets alone in the real placement. The
router gave up with 1,672 violations after three rounds, every one on M4 at the south edge of the
SRAMs:

.. code-block:: text

   738 Short                  M4  signal to signal at the pin edge
   554 Metal Spacing          M4  signal to the SRAM's VDD and VSS stripes
   186 Corner Spacing         M4  signal to the SRAM's VDD and VSS stripes
   186 Lef58SpacingEndOfLine  M4

The pins cannot be reached clean when turned, so the floorplan takes the fallback of the plan: the
SRAMs stand upright with their pins on a vertical edge. The core must then be 94 um tall (the 84 um
macro, the 8 um north strip and a 2 um halo), and the 5:1 die is 481.95 x 96.39 um at 30.1%
utilization. The same trial on that floorplan (runs ``trial-upright`` and, for the kept SRAM
position, ``trial-upright-adjacent``) routed all 1,167 nets of the SRAMs and the register files with
no violation.

+-----------------------+--------------------+-------------------+
|                       | quarter-turned     | upright           |
+=======================+====================+===================+
| die                   | 368.55 x 73.71 um  | 481.95 x 96.39 um |
+-----------------------+--------------------+-------------------+
| utilization at start  | 52.0%              | 30.1%             |
+-----------------------+--------------------+-------------------+
| macro nets routed     | 744                | 1,167             |
+-----------------------+--------------------+-------------------+
| violations left       | 1,672              | 0                 |
+-----------------------+--------------------+-------------------+

The area target of the plan (52% in a 5:1 outline) is therefore not met, for the reason above. The
trials route only the macro nets, so they say nothing of the congestion of the whole design, which
the next record covers.
