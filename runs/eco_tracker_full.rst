Functional ECO: the tracker-full counter
========================================

Release 1.1 (commit ``1e855c2``) is frozen. The counter CNT_TRACKER_FULL at 0x038 (interface specification,
section Registers) was added as an ECO on its routed database. The RTL change is ``eco/rtl_tracker_full.patch``,
the testbench changes are the other patches in ``eco/``, and ``make eco-final`` applies them to a copy, resynthesizes
the copy and brings the difference into the frozen layout. The flow and constraints of release 1.1 are unchanged,
so ``make`` still rebuilds its database, and the sign-off configuration ``offing_rse_eco`` judges the result
against the frozen start.

The patch
---------

The tracker gives the register file one new signal, high while a request waits at the head of the request
queue and no entry is free. The register file counts it beside the other six counters, which run on ``clk_mc``
without a clock gate, so the new counter has none either. The read multiplexer gains one case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Patched
   * - cells after synthesis
     - 48,387
     - 48,719
   * - registers
     - 12,408
     - 12,440

Synthesis restructures more than the patch: 9,603 register, macro and port inputs get a cone of another shape,
so the difference cannot be found by comparing structure. The router's netlist change proves the cones equal by
solver (6,973 nets) and leaves this difference, counted by ``scripts/eco_units.py`` from the unit of the
registers that each cell feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Added
     - Removed
     - Cause
   * - ``u_regs``
     - 296 (32 registers, 264 gates and tie cells)
     - 53
     - the counter, its clear and the read multiplexer
   * - ``u_tracker``
     - 0
     - 0
     - its full indication is a net that the tracker already has
   * - ``u_resp``
     - 8
     - 2
     - the view fix below

The frozen goals were set from this estimate before the first run: at most 450 cells added (the 296, the view
fix and room for repair), 80 removed, none moved and 1,000 nets rerouted.

Import
------

The first trial gave the router the resynthesized netlist alone, on a copy of the release database. It turned all
12,388 scan flops back into plain flops and took out 13,999 cells, most of them hold buffers on the scan paths and
port buffers, since none of them serves the plain netlist. ``scripts/eco_target.py`` therefore writes a target
netlist with the layout's shape: every flop that the layout swapped is swapped the same way, each scan input is
fed from its predecessor in the layout (traced through buffers and inverters), the scan output gates come back,
and the 32 new registers join the chain of the layout register nearest in name, between
``u_regs/count_write_value[9]`` and ``[8]``. With that target no flop changed kind, 296 cells came and 53 went.
Ten gates of the new netlist still took the names of other layout gates, which showed as cells moved, so the
target names its anonymous gates ``eco_gate_*``, and none moved after that.

``flow/eco_import.tcl`` then splits the port adders (below), locks every start cell, legalizes the new cells beside
their drivers and loads, and hangs each new register on the nearest leaf of its own clock tree, at most four a
leaf (six leaves, 4.5 to 25 um from their buffers). The changed nets are routed incrementally, with no router
violation and no antenna violation. The whole ECO takes about three minutes on eight threads.

Timing repair
-------------

The import misses setup by 386.6 ps in ``func_hi``, on new nets without buffers (66 pins over the slew limit).
The ECO runs the flow's two repair rounds (``scan_shift``, then ``func_hi``) with every start cell held in size and
place. The first full run padded 656 frozen endpoints that already met hold, because any hold margin over 0 has
the repair pad every endpoint that meets narrowly. That run added 985 cells against the goal of 450. With a
hold margin just under 0 ps only paths that miss are padded, and none did.

.. list-table::
   :header-rows: 1

   * - Flow figure (ps)
     - Release 1.1
     - After import
     - First repair
     - Repair with margin under 0
   * - ``func_hi`` setup, hold
     - +59.6, +14.6
     - -386.6, +14.6
     - +17.4, +15.4
     - +24.4, +14.6
   * - ``func_lo`` setup
     - +264.8
     -
     - +81.4
     - +88.5
   * - ``scan_shift`` setup, hold
     - +762.9, +12.3
     -
     - +762.9, +15.0
     - +762.9, +12.3
   * - cells added by the repair
     -
     -
     - 681 (675 hold)
     - 6

The worst ``func_hi`` path now ends at the new counter, from the tracker's entry states through the full
indication and the increment. In ``func_lo`` the worst figure is the clear of the counter from the register
crossing, a path timed by the crossing's maximum delay.

View fix
--------

The timing model writer does not follow a full adder's CON to SN arc, so the views of release 1.1 gave the setup
of ``slow_rsp_valid`` 15.5 ps short and that of ``fast_rsp_valid`` 4.9 ps short at SS. ``flow/port_adders.tcl``
finds the full adders in the timing cones of the two ports. There is one in each (``_081028_`` and ``_051467_``),
and each becomes a majority gate with an inverter for CON and an XOR and an XNOR for SN. The input that the port
reaches goes into the last gate. On a copy of the release layout the four views then agreed with the block on
every arc within 2 ps (worst setup +0.01 ps), and the port paths got faster (``slow_rsp_valid`` 155.42 to 123.40 ps
of setup at SS, ``fast_rsp_valid`` 249.66 to 229.69 ps). The split was proved equivalent to the netlist before it,
and the same proof failed on a copy with one XNOR made an XOR.

A trial sign-off of the first repair (``--only`` the logic and timing groups) passed structure, equivalence
against the patched synthesis, crossings, frozen (with the 55 removed cells listed), parasitics, electrical,
slack and corners. It was stopped before the clock and constraint checks, since the repair was then run again.
The release run records the whole sign-off.

Weaknesses
----------

- The bench cannot see a counter that counts the event of a clear's own cycle: the specification gives the cycle in
  which a read is taken, but not that of a write, and a spoiled copy with that fault passed every run.
- Once swaps occur the bench bounds the counter only from above, since a deferred swap can hold an entry after its
  read is answered for a time that the specification does not bound.
- The rate switch check's RTL run uses the frozen RTL, and its netlist runs the ECO netlist.
