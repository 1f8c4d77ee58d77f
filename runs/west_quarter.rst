The west quarter of the core
============================

Release 1.2 leaves the west quarter of the core (x under 112.7 um) nearly empty: 6.9% of its standard cells
stand there, and 6.5% in the first 900 MHz layout with the register files' stacks (run ``flow-t4``). The
global placer packs the cells to a target density of 0.62, so the logic gathers between the west end of the
port pins and the SRAMs at the east end. The host pins run along the whole north edge and the fast-tier pins
along the west half of the south edge, so only the port logic of the western byte lanes and the AHB-Lite slave
have a reason to stand in the west quarter. Everything else of the hit path runs to the remap SRAMs at the east
end.

One trial (``west-density-50``) lowered the target density to 0.50 on the same scan netlist and floorplan, and
ran the rest of the flow unchanged on four threads:

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own timing)
     - Density 0.62 (``flow-t4``)
     - Density 0.50 (``west-density-50``)
   * - cells in the west quarter, placed
     - 5.5%
     - 13.9%
   * - cells in the west quarter, final
     - 6.5%
     - 14.6%
   * - nets across the busiest line, placed
     - 1,817
     - 1,777
   * - ``func_hi_7200`` setup, placed
     - -149.9 ps
     - -116.2 ps
   * - ``func_hi_7200`` setup after the clock tree
     - +8.7 ps
     - +6.2 ps
   * - ``func_hi_7200`` setup on the global routes
     - +21.9 ps
     - +10.2 ps
   * - ``func_hi_7200`` setup, final
     - +37.5 ps
     - +20.8 ps
   * - ``func_hi`` setup, final
     - +78.6 ps
     - +60.4 ps
   * - hold, final (``func_hi_7200``, ``scan_shift``)
     - +10.9, +10.9 ps
     - +11.0, +5.2 ps

Spread at 0.50, the cells reach the west quarter and the placement's estimate improves, but once the tree and
the routes exist the worst path is 16.7 ps shorter of the period, since the spread lengthens the wires of the
paths that end at the remap SRAMs and the tracker. The data flow does not favour the west quarter beyond the
port logic that the placer already puts there, so the release keeps the density of 0.62. Sign-off was not run
on the trial, so its IR drop, which the spread would likely lower, is not known.
