Power grid stacks
=================

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and an M8 and M9 mesh whose
straps are the supply pins. M6 and M8 both run east to west, so the mesh cannot reach M6 by vias
of its own.

The first grid connected M6 to M8 and M9. The generator left a channel it could not repair over the
whole core and stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (333.7200, 65.8890) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Stacks from M9 to M6 pass the M8 straps of the other net. The mesh now comes down by stacks from M8
to M5 only. With each M8 strap laid over an M6 strap of its own net, no stack was built, and the grid
check found both nets cut off from their pins: the generator builds
no stack from M5 to M8 through an M6 strap, and the 1.6 um M8 strap always covers one. Each M8 strap
now lies midway between two M6 straps, with offsets counted to the strap centres, and both supplies
pass ``check_power_grid``. The counts below are from the kept floorplan (481.95 x 96.39 um) and a
copy of it with the M8 straps over the M6 straps.

+------------------------+----------------+-----------------+
| M5 to M8 stacks        | VDD            | VSS             |
+========================+================+=================+
| M8 over M6 straps      | 0              | 0               |
+------------------------+----------------+-----------------+
| M8 between M6 straps   | 801            | 712             |
+------------------------+----------------+-----------------+

The via cut pitch of 0.114 um on the stacks and on the M8 to M9 vias follows the kit's spacing
rules for V6 and V8 as known on this machine. No DRC run has checked it yet.
