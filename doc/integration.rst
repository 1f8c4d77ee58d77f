Integration notes
=================

Offing-RSE is placed once per DDR5 sub-channel, 24 times in the processor, in the strip between the mesh stop and the sub-channel's two channel controllers. The block is one flat hard macro of 450.90 x 90.18 um with its signal pins on the north, south and west edges, signal routing on M2 to M7, and its supply mesh on M8 and M9. This document gives what the chip level must provide and what it receives. Port protocols and registers are in the interface specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - north
     - mesh stop
     - ``clk_fab``, ``fab_rst_n`` and ``ahb_*`` at the west end, then ``host_req_*`` and ``host_rsp_*`` up to the remap SRAMs at the east end
   * - south, west half
     - fast-tier (local DDR5) channel controller
     - ``fast_cmd_*``, ``fast_rsp_*``
   * - south, centre
     - memory PLL, reset controller
     - ``clk_mc_hi``, ``mc_rst_n``, ``clk_mc_lo``
   * - south, east half
     - slow-tier (CXL) controller
     - ``slow_cmd_*``, ``slow_rsp_*``
   * - west
     - test controller
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Pin order
---------

``make pin-order`` reads the final DEF and writes the order of every edge into ``build/flow/handoff/pin_order``, one file for each neighbour (``mesh_stop.pins``, ``fast_controller.pins``, ``clock_reset.pins``, ``slow_controller.pins`` and ``test_controller.pins``). Each line gives the pin, its direction, side and layer, and the offset of its centre along the edge in um, from the west end of the north and south edges and from the south end of the west edge. The pins are listed in that order. ``make handoff`` writes the same files. The supply pins are on the mesh, not on an edge, and are left out.

Every signal pin is 0.024 um wide and 0.192 um deep, on M5 on the north and south edges and on M4 on the west edge. The 256-bit buses are placed byte lane by byte lane, west to east, each byte's mask bit first, then the eight bit pairs of the two directions (``host_req_data[i]`` beside ``host_rsp_data[i]``, ``fast_cmd_data[i]`` beside ``fast_rsp_data[i]``). The lanes spread evenly over their span, at about 0.63 um a pin on the host port and 0.38 um on the tier ports. Each port's control, tag and address pins are packed at the east end of its data at a pitch of 0.144 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order
     - Pins
     - First pin at (um)
     - Last pin at (um)
   * - north
     - ``clk_fab``, ``fab_rst_n``, AHB-Lite control, address and data
     - 88
     - ``clk_fab`` 2.076
     - ``ahb_hrdata[31]`` 14.604
   * - north
     - host data lanes
     - 544
     - ``host_req_mask[0]`` 19.068
     - ``host_rsp_data[255]`` 362.124
   * - north
     - host control, tags and address
     - 64
     - ``host_req_valid`` 366.396
     - ``host_rsp_tag[0]`` 375.468
   * - south
     - fast-tier data lanes
     - 544
     - ``fast_cmd_mask[0]`` 2.268
     - ``fast_rsp_data[255]`` 211.020
   * - south
     - fast-tier control, tags and address
     - 64
     - ``fast_cmd_valid`` 215.244
     - ``fast_cmd_addr[0]`` 224.316
   * - south
     - clocks and reset
     - 3
     - ``clk_mc_hi`` 225.324
     - ``clk_mc_lo`` 225.612
   * - south
     - slow-tier data lanes
     - 544
     - ``slow_cmd_mask[0]`` 226.572
     - ``slow_rsp_data[255]`` 362.268
   * - south
     - slow-tier control, tags and address
     - 64
     - ``slow_cmd_valid`` 366.396
     - ``slow_cmd_addr[0]`` 375.468
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35
     - ``scan_clk`` 2.076
     - ``scan_out[0]`` 85.644

Clocks
------

The block takes both memory PLL outputs at the south centre and makes ``clk_mc`` with its own glitch-free mux. ``clk_mc`` is a generated clock of divide ratio 1 on the output of the mux's combining stage (``u_clk_mux/u_combine/Y``, an inverter after an AOI21 gate), with ``clk_mc_hi`` as its master in ``func_hi_7200`` (900 MHz) and ``func_hi`` (850 MHz) and ``clk_mc_lo`` in ``func_lo``. Chip-level constraints must create it in the same way. The channel controllers must clock their engine-side interfaces with the source that STATUS.SOURCE_LO reports. ``clk_fab`` clocks only the AHB-Lite slave.

The ``clk_mc`` insertion delay from the pin through the mux to the registers is 264.2 to 300.0 ps (mean 283.2 ps) at SS and 162.0 to 183.1 ps (mean 173.2 ps) at FF in ``func_hi_7200`` and ``func_hi``, and 295.9 to 331.7 ps (mean 314.9 ps) at SS in ``func_lo``, whose source passes one more gate of the combining stage, within the 350 ps limit in every mode. The eleven SRAM clock pins, each behind its own clock gate, arrive at 281.0 to 288.5 ps at SS and 167.2 to 173.8 ps at FF. These are the project's clock check on the release layout with parasitics extracted from the routing (``make check-clocks`` in run ``signoff-7b7c2e7``). The channel controllers that share the clock must be balanced to it. The timing views carry the tree as the clock pin's clock tree paths, without derate. The earliest path of ``clk_mc_hi`` reaches the mux's own enable flops, which take the raw clock.

Port budgets
------------

Every input and output of the host, tier and AHB-Lite ports is timed against the clock of its interface, with the budgets of the plan (section Port budgets). Each budget is counted from the mean clock arrival at the port registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, ``func_hi_7200`` (ps)
     - ``func_hi`` (ps)
     - ``func_lo`` (ps)
   * - ``host_*``
     - ``clk_mc``
     - 444.4 (40%)
     - 470.4
     - 666.4
   * - ``fast_*``
     - ``clk_mc``
     - 500.0 (45%)
     - 529.2
     - 749.7
   * - ``slow_*``
     - ``clk_mc``
     - 611.1 (55%)
     - 646.8
     - 916.3
   * - ``ahb_*``
     - ``clk_fab``
     - 1,250 (50%)
     - 1,250
     - 1,250

The minimum input and output delay is 0 on every port. The block's constraints assume a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. The timing views are written without that driver, so that their arcs start at the pin, and every arc contains the block's clock latency.

Two properties of the views matter at the chip. Their clock-to-output arcs carry no on-chip-variation derate, so the chip must apply its 5% derates to the block's arcs as it does to every cell. Each output pin's capacitance holds the wire of the block's own port net, up to 9.2 fF on ``slow_cmd_data[71]`` and 28.9 fF on ``scan_out[2]``, and it must be counted into the load, as a timer does. The full adder, whose carry-to-sum arc the model writer does not follow, is kept out of synthesis, so every input arc of the views agrees with the block (release 1.1's views were short at ``slow_rsp_valid`` and ``fast_rsp_valid``, and release 1.2 split the two adders in its layout).

Resets
------

``mc_rst_n`` and ``fab_rst_n`` are active low, assert asynchronously and are released through synchronizers inside the block. Each must be held low for at least 10 ns. ``mc_rst_n`` is shared with the mesh stop's side of the host port and with both channel controllers' engine-side interfaces. It always returns the mux to ``clk_mc_hi``, so the controllers must return to the high bin with it. ``fab_rst_n`` belongs to the fabric and leaves the engine running. After ``mc_rst_n`` software waits for STATUS.READY, writes META_BASE and sets CTRL.ENABLE. The metadata region (2^20 lines of the fast tier at META_BASE) must hold valid tags before ENABLE is set, and all zeros means that every line is at home. What each reset clears is given in the interface specification (section Resets).

Rate switch
-----------

The power manager changes the sub-channel's bin in this order:

1. Write RATE with the new bin.
2. Wait for STATUS.PAUSED. The block drains and switches its mux meanwhile.
3. Move both channel controllers and the mesh stop's interface to the new clock.
4. Write RESUME.

The block is idle on every port between PAUSED and RESUME, and its mux switches within 16 cycles of ``clk_mc_lo`` after the drain. The steps and their status bits are given in the interface specification (section Rate switch).

Power and IR drop
-----------------

The M8 and M9 straps of the block's mesh are its supply pins: VDD has 8 straps on M8 and 21 on M9, and VSS 8 and 21, each 1.6 um wide across the core, and the chip grid connects to them. On the workload of the testbench at 900 MHz the block draws 52.23 mW at TT (22.17 mW of it in the SRAMs), within the specification's 54.0 mW, and its static IR drop is 0.99% of the supply on VDD and 1.11% on VSS, against its own share of 3% per rail, which counts 2.0 mW for each 256x128 macro and 0.8 mW for each 64x64 macro (sign-off run ``signoff-7b7c2e7`` of release 2.3). Over the bench's mixed traffic window alone it draws 54.56 mW (run ``window-2.3``), which the chip's budget for such traffic should carry. The chip's own drop adds to these. The power figures rest on the kit's abstract SRAM views, which charge 1.345 pJ on every clock-pin transition, and are estimates. Since release 2.1 each macro clock stops in the cycles that do not access it, which on these views saves about 15 mW against release 2.0's 64.09 mW. The chip's power budget should take the SRAMs' own figures once compiled memories replace the abstract views.

Sign-off status
---------------

.. admonition:: Sign-off verdict (replaced with the result of each whole sign-off run)

   Release 2.3 is commit ``7b7c2e7``, release 2.2's clocks, modes and footprint with two faults of its RTL mended: writes waiting to merge into a swapping line no longer stop unrelated requests, however many wait, and a register write cut by ``fab_rst_n`` in the first cycle of its crossing is carried out once. In its release run ``signoff-7b7c2e7`` it ended SIGNOFF OPEN: 28 checks passed, and only the die area goal is open (40,662 um2 against 27,200 um2). The project's rate switch check with delays finds the mux output's phases 1 ps under their floors (587.0 ps against 588 at 850 MHz, 554.0 ps against 555 at 900 MHz) and the locked bench's rate-write latency case at 7 edges. The block is not signed off. Releases 2.2 (``fb11bea``), 2.1 (``da28090``), 2.0 (``b4f4965``), 1.2 (``a4b5537``), 1.1 (``1e855c2``) and 1.0 (``dc5a3cc``) ended SIGNOFF OPEN on the die area goal.

Release 2.3 keeps release 2.0's outline, every pin's layer, shape and place, and the pin order, which sign-off's frozen check compared with release 2.0's final layout rebuilt in the same run, so the chip's integration is unchanged and the hand-off LEF differs only in its obstructions. Setup and hold are met in every mode at SS, TT and FF (``func_hi_7200`` setup +52.8 ps at SS, ``func_hi`` +97.9 ps, hold +9.8 ps at FF), and the constraints, slew, load and port buffers, sign-off's clock checks, IR drop, DRC, LVS, routing and power grid pass. Timing through the SRAMs rests on the kit's typical-only macro views and is an estimate. The block now holds 86,542 placed cells, against about 67,500 in release 2.2.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/flow/handoff``, one layout session for each functional mode and corner, for ``func_hi_7200``, ``func_hi`` and ``func_lo``. ``make check-views`` then compares them with the block's own timing and DEF, and ``make pin-order`` writes the pin order. On the release layout of release 2.3 every arc of the six views agrees with the block within 2 ps (worst +1.12 ps), and sign-off's frozen check finds the pins and pin order unchanged against release 2.0 (run ``signoff-7b7c2e7``). Earlier releases' views are built from their own commits.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
     - State
   * - layout
     - ``offing_rse.gds``
     - ``make handoff``
     - built, not committed
   * - LEF abstract
     - ``offing_rse.lef``
     - ``make handoff``
     - built, not committed
   * - timing view, ``func_hi_7200`` at SS and FF
     - ``offing_rse_func_hi_7200_slow.lib``, ``offing_rse_func_hi_7200_fast.lib``
     - ``make handoff``
     - built, not committed
   * - timing view, ``func_hi`` at SS and FF
     - ``offing_rse_func_hi_slow.lib``, ``offing_rse_func_hi_fast.lib``
     - ``make handoff``
     - built, not committed
   * - timing view, ``func_lo`` at SS and FF
     - ``offing_rse_func_lo_slow.lib``, ``offing_rse_func_lo_fast.lib``
     - ``make handoff``
     - built, not committed
   * - parasitics at SS and FF
     - ``offing_rse_slow.spef``, ``offing_rse_fast.spef``
     - ``make handoff``
     - built, not committed
   * - routed netlist
     - ``offing_rse.v``
     - ``make handoff``
     - built, not committed
   * - flat constraints of ``func_hi_7200``, ``func_hi`` and ``func_lo``, as timed at SS without the input driver
     - ``offing_rse_func_hi_7200.sdc``, ``offing_rse_func_hi.sdc``, ``offing_rse_func_lo.sdc``
     - ``make handoff``
     - built, not committed
   * - constraints by mode, as signed off
     - ``constraints/func_hi_7200.sdc``, ``func_hi.sdc``, ``func_lo.sdc``, ``scan_shift.sdc`` with ``environment.sdc`` and ``functional.sdc``
     - ``make handoff`` copies them
     - committed
   * - pin order
     - ``pin_order/*.pins``
     - ``make pin-order``, ``make handoff``
     - built, not committed
   * - comparison of the views
     - ``compare_views.txt``, ``compare_views.log``
     - ``make check-views``
     - built, not committed

The committed constraints take the port budgets' reference registers from the sign-off command's own SDC procedures, which the flat constraints do not need. There is no timing view of ``scan_shift``.
