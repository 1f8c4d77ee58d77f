Second attempt at the turned remap SRAM pins
============================================

The floorplan was tried again with the three ``fakeram_256x128`` macros turned R90 under the north port
strip, in the 52% outline of the netlist of the recorded sign-off run (61,054 cells, 13,764 um2 with the
macros). The die is 371.25 x 74.25 um at 51.7%. The macro origins stand 24 nm off the 48 nm grid, so every
one of the 801 SRAM signal pins lies on an M5 track and on an M4 track. The rest of the netlist was placed,
each SRAM clock pin was given a leaf buffer, and the 613 SRAM nets were routed alone
(``make sram-turned-trial``, ``flow/sram_turned_trial.tcl``). Of the 801 pins, 740 are connected, since 61
tag outputs are unused.

Every trial left one short for each connected pin, and no connected pin was clean:

.. code-block:: text

   740 Short                  M4  signal to the SRAM's M4 obstruction at the pin
   554 Metal Spacing          M4  signal to the SRAM's VDD and VSS stripes
   186 Corner Spacing         M4  signal to the SRAM's VDD and VSS stripes
   186 Lef58SpacingEndOfLine  M4

The router lays no M4 against its preferred direction and reaches an M4 pin from M5 only through the
library's VIA45, whose M4 pad is 46 nm long on a 24 nm pin. On a turned pin that pad, and the patch added
for the M4 minimum area, lie along the pin edge inside the macro's M4 obstruction and within 24 nm of the
supply stripe ends, which need 72 nm. An upright pin is reached by M4 in its own direction, ending inside
the pin, and routes clean. A via with a pad as wide as the pin, read from a LEF, and M4 stubs drawn out of
the macro before routing were both left unused by the router. A macro origin off the M5 tracks leaves all
740 pins without an access point, and so does OpenROAD's detailed router on the same layout, with or
without via-in-pin access on M4.

+-------------------------------------+-------------+-----------------+----------------+
| trial                               | violations  | at the pin edge | pins clean     |
+=====================================+=============+=================+================+
| turned, origin on the track grid    | 1,785       | 1,672           | 0 of 740       |
+-------------------------------------+-------------+-----------------+----------------+
| via in pin on M4                    | 1,785       | 1,672           | 0 of 740       |
+-------------------------------------+-------------+-----------------+----------------+
| via as wide as the pin              | 1,669       | 1,669           | 0 of 740       |
+-------------------------------------+-------------+-----------------+----------------+
| SRAM halo of 5 um                   | 1,749       | 1,669           | 0 of 740       |
+-------------------------------------+-------------+-----------------+----------------+
| M4 stubs drawn before routing       | 1,670       | 1,669           | 0 of 740       |
+-------------------------------------+-------------+-----------------+----------------+
| origin off the M5 tracks            | no access point on any pin    | 0 of 740       |
+-------------------------------------+-------------------------------+----------------+

The turned row itself needs only 26.72 um of core (the 8 um north strip, the 16.72 um macro and a 2 um
halo), but its pins cannot be reached clean, so the SRAMs stay upright and the outline is set by their
94 um at least. The area goal stays open for this cause. Not tried: routing blockages, since the faulty
metal is the via and patch on the pin itself. Unchecked: the trial's power grid for turned macros left the
SRAM supply cut off from the mesh, and the whole design's routing and timing in the 52% outline.
