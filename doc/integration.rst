Integration notes
=================

Offing-RSE is placed once per DDR5 sub-channel, 24 times in the processor, in the strip between the mesh stop and the sub-channel's two channel controllers. This document gives what the chip level must provide and what it receives. Port protocols and registers are in the interface specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - north
     - mesh stop
     - ``host_req_*``, ``host_rsp_*`` at the centre; ``ahb_*``, ``clk_fab``, ``fab_rst_n`` at the west end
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

The pin order on each edge is set by the floorplan's pin script. The 256-bit buses are placed byte lane by byte lane at the centre of their edge, west to east, with each byte's mask bit followed by the eight bit pairs of the two directions (for example ``host_req_data[i]`` beside ``host_rsp_data[i]``), so that each lane of the neighbour's bus can run straight north or south. Control, tag and address pins stand on either side of the data. The exact positions are in the block's LEF abstract.

Clocks
------

The block takes both memory PLL outputs and makes ``clk_mc`` with its own glitch-free mux, so the channel controllers must clock their engine-side interfaces with the source that STATUS.SOURCE_LO reports. The ``clk_mc`` insertion delay from the pin through the mux is held to 350 ps at SS so that it can be balanced with the channel controllers that share the clock. ``clk_fab`` clocks only the AHB-Lite slave. All inputs on one of the three interfaces are timed against the clock of that interface with the budgets of the plan (host 40%, fast 45%, slow 55% of the ``clk_mc`` period, AHB 50% of ``clk_fab``), counted from the mean clock arrival at the port registers.

Rate switch
-----------

The power manager changes the sub-channel's bin in this order: write RATE, wait for STATUS.PAUSED, move both channel controllers and the mesh stop's interface to the new clock, then write RESUME. The block is idle on every port between PAUSED and RESUME. ``mc_rst_n`` always returns the block to ``clk_mc_hi``, so the controllers must return to the high bin with it.

Resets
------

``mc_rst_n`` is shared with the mesh stop's side of the host port and with both channel controllers' engine-side interfaces. ``fab_rst_n`` belongs to the fabric. Each must be held for at least 10 ns. After ``mc_rst_n`` software waits for STATUS.READY, writes META_BASE and sets CTRL.ENABLE. The metadata region (2^20 lines of the fast tier at META_BASE) must hold valid tags before ENABLE is set; all zeros means that every line is at home.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - State
   * - gate-level netlist after placement
     - ``make place``
     - built in CI
   * - constraints by mode
     - ``constraints/func_hi.sdc``, ``func_lo.sdc``, ``scan_shift.sdc``
     - committed
   * - GDS, LEF abstract, SPEF, timing model per functional mode
     - ``make handoff``
     - not built yet: the flow ends at placement

Figures in these views rest on the kit's typical-only SRAM timing views and are estimates at the macro pins.
