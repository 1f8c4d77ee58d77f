Offing-RSE implementation plan
==============================

Offing-RSE is the two-tier memory remap and swap engine of one DDR5 sub-channel. The processor carries 24 copies, one per sub-channel, each in the strip between the mesh stop (north) and the sub-channel's two channel controllers (south). Each copy pairs local DDR5 (the fast tier) with three times its capacity of CXL-attached memory (the slow tier), and presents the host with one flat line space. This document is the specification of the block's structure, floorplan and clocking. What is seen at the ports and registers is specified in the interface specification, and the core's cycle-level behaviour in the microarchitecture description.

The block is one flat level, ``offing_rse``, in ASAP7, with about 50,000 instances and seven SRAM macros. Release 2.0 runs ``clk_mc_hi`` at 900 MHz for DDR5-7200 and keeps 850 MHz. It is signed off from one routed database in four modes (``func_hi_7200`` at 900 MHz, ``func_hi`` at 850 MHz, ``func_lo``, ``scan_shift``) at the SS and FF corners.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rse_host_if``
     - host port registers, two-entry skid buffers, beat assembly, response output
   * - ``rse_remap``
     - remap cache lookup, pseudo-LRU, miss fill, tag write-through, row hold
   * - ``rse_tracker``
     - ordering tracker of ``TRACKER_DEPTH`` entries, match and allocation in one cycle
   * - ``rse_swap``
     - 16 swap slots, line buffer control, restore and promote sequencing
   * - ``rse_linebuf``
     - the four line-buffer SRAMs as one 256-bit, 64-entry two-port store with bit mask
   * - ``rse_issue``
     - fast and slow command arbitration, write-data store, tier port registers
   * - ``rse_resp``
     - routing of tier responses to the host, the line buffers and the remap fill
   * - ``rse_regs``
     - AHB-Lite slave on ``clk_fab`` and the register file on ``clk_mc``, joined by a handshake
   * - ``rse_rate``
     - drain, switch, pause and resume
   * - ``rse_clk_mux``
     - glitch-free mux of ``clk_mc_hi`` and ``clk_mc_lo``, with ``scan_clk`` folded into its combining stage
   * - wrappers
     - ``rse_sram_256x128``, ``rse_rf_64x64``, ``rse_icg``, ``rse_sync``, ``rse_rst_sync``, ``rse_clk_tmux`` (``scan_clk`` onto the ``clk_fab`` tree)

Pipeline
--------

A remap hit moves through five stages of ``clk_mc``. The hit latency limit is six cycles, so two are spare for timing closure.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - handshake at the host pins; the request is registered at the end of the cycle
   * - 1
     - set index to the three remap SRAMs; tracker match and allocation of an entry
   * - 2
     - SRAM data out; way compare, word select and 2-bit tag select, registered
   * - 3
     - location resolved; hazard resolution from the tracker; the tier port register is loaded, or the command queued behind older ones
   * - 4
     - tier command valid at the fast or slow pins

The engine accepts at most one request every two cycles. A write brings two beats and a read one, after which the request channel is not ready for a cycle. This leaves every second cycle of the single-port remap SRAMs for writes (pseudo-LRU update, fill, tag update). The line rate of one line every two cycles holds for remap hits that start no swap while the tier round trip stays within 2 x ``TRACKER_DEPTH`` - 6 cycles (42 cycles for 24 entries: 49.4 ns at 850 MHz, 46.7 ns at 900 MHz), because an entry is held from cycle 1 to the hand-off of its last response beat, which adds the pipeline before the tier pins and the response path after them to the round trip. Reads that each start a swap put five beats on the fast command port (the read of line B, the write-out of line A and the tag write-through) and run at about one line every six cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_remap_tag``
     - ``fakeram_256x128``
     - 16.72 x 84
     - per set, four ways of {valid, 15-bit cache tag} and a 3-bit pseudo-LRU
   * - ``u_remap_loc0``, ``u_remap_loc1``
     - ``fakeram_256x128``
     - 16.72 x 84
     - one 64-bit tag word per way, ways 0 and 1, then 2 and 3
   * - ``u_linebuf0`` to ``u_linebuf3``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 64-bit lane k of every beat; address {slot[3:0], line A or B, beat}

The remap SRAMs are single-port without a write mask, so ``rse_remap`` holds every row with a pending write by macro and set, and lookups and row writes take the newest copy. The line buffers are two-port with a bit mask. The kit gives the macros a typical timing view only (clock to output 218 ps, setup 50 ps), so every timing figure on a macro pin is an estimate, and the constraints derate the macros by 10% instead of 5%.

Every macro clock pin is reached through a clock gate (``rse_icg``) in its wrapper. The 256x128 wrapper gates ``clk`` by the access enable, and the register file wrapper gates ``wclk`` by the write enable and ``rclk`` by the read enable. The macro's own ``ce_in``, ``wen_in`` and ``ren_in`` stay connected, so a cycle that the gate passes behaves exactly as without the gate. With its clock stopped a macro holds its read data, and every macro output is read only in the cycle after its access, so the gates change no read. The gates take ``scan_en`` as their test enable, as the bank gates do. The kit's views charge 1.345 pJ on every transition of a clock pin whatever the enables say, 2.42 mW a pin at 900 MHz, so on these views the gates save that energy in each cycle without an access. A compiled SRAM draws far less clock energy with its enable low, so most of this saving is a property of the abstract model.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_mc_hi``
     - port, memory PLL output A
     - 1.176 ns
     - mux input and its enable flops
   * - ``clk_mc_lo``
     - port, memory PLL output B
     - 1.666 ns
     - mux input and its enable flops
   * - ``clk_mc``
     - generated at the mux output, one per functional mode
     - as selected
     - all engine logic and the seven SRAMs
   * - ``clk_fab``
     - port, fabric PLL
     - 2.5 ns
     - AHB-Lite slave
   * - ``scan_clk``
     - port, tester
     - 10 ns
     - every scan register in ``scan_shift``

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func_hi``
     - ``test_mode`` 0, ``scan_en`` 0, low-side gate off
     - ``clk_mc`` from ``clk_mc_hi``
   * - ``func_lo``
     - ``test_mode`` 0, ``scan_en`` 0, high-side gate off
     - ``clk_mc`` from ``clk_mc_lo``
   * - ``scan_shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``, as ``scan_clk_mc`` on the ``clk_mc`` tree and ``scan_clk_fab`` on the ``clk_fab`` tree

The four input clocks are asynchronous to one another. ``func_hi_7200`` is the main mode and the power mode. One clock tree is built behind the mux and serves every functional mode.

The mux gates each source with a clock gate whose enable passes through two falling-edge flops of that source, and each side waits until the other side's gate is off before it turns on. A combining stage ORs the two gated clocks with ``scan_clk`` masked by ``test_mode``. The lo gate and the masked ``scan_clk`` merge first (AO21), and an inverting pair (AOI21 and an inverter, ``u_combine``) adds the hi gate, so ``clk_mc_hi`` passes one rising and one falling transition for each output edge and its phases keep their duty cycle within about 1 ps (run record on the rate switch at both speed grades). The mux flops and the reset synchronizers stay out of the scan chains. The switch from the end of the drain to the new source takes two falling edges of the old source, then two of the new one, plus the status synchronizer, well inside the limit of 16 cycles of ``clk_mc_lo``.

Clock budget
~~~~~~~~~~~~

The ``clk_mc`` insertion delay from the pin through the mux must be at most 350 ps at SS, and the skew at most 80 ps, in every functional mode. With RVT clock cells the path sums to about 530 ps, so every cell on the clock path is SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS (ps)
   * - source clock gate and combining stage
     - 80
   * - buffer levels, about 50 ps each (four, or three behind a leaf clock gate)
     - 200 (150)
   * - leaf clock gate, where used
     - (55)
   * - wire
     - 25
   * - total, ungated (gated) leaf
     - 305 (310)

The mux and its enable chains are held to a small region beside the clock pins at the south centre, and the tree is rooted at the mux output, so that no buffer stands between a pin and its source gate. Rooted at the pins, with the mux left where placement put it, the tree reached 402 ps (run record on clock trees). Registers on port paths must see the clock within 55.6 ps at 900 MHz and 59 ps at 850 MHz (5% of the period) of the mean arrival, so the port registers are kept on leaves of similar depth.

The register banks whose enable comes from a register (the request store, the host response queue, the response input buffers, the swap merge masks and the tracker fields that load together) take their clock through 418 clock gates, one to a byte column of a beat or one to a narrow bank, with ``scan_en`` as the test enable. Banks whose enable depends on a port's ready or on the cycle-3 decision keep load enables, since a gate's enable is checked some 200 ps before the registers' own edge. The trees behind the gates are built first, so that the main trees see the delay behind each gate and feed it early. Built in one pass, the gates hung at the leaves and their registers came 100 to 200 ps after the rest (runs ``cts-gated-one-pass`` and ``cts-gated-two-pass`` in the run record on recovering the outline).

Each macro's clock gates are placed in a 3 um box just outside the macro's edge at its clock pins and drive the pin directly, with no tree behind them, so the tree reaches every macro pin through one gate and a net of a few um. The macro pins are held to the same insertion and skew limits as the registers, and the clock check reports each of them.

Port budgets
~~~~~~~~~~~~

Interface budgets are given at SS, 0.63 V, 100 C with OCV, as shares of the ``clk_mc`` period for the host and tier ports and of ``clk_fab`` for AHB. Every port is registered at the edge, so the internal share is a single wire and buffer from the pin to a flop.

.. list-table::
   :header-rows: 1

   * - Port group
     - External delay
     - At 900 MHz (ps)
     - At 850 MHz (ps)
     - Internal share at 900 MHz less setup uncertainty (ps)
   * - ``host_*``
     - 40%
     - 444
     - 470
     - 633
   * - ``fast_*``
     - 45%
     - 500
     - 530
     - 578
   * - ``slow_*``
     - 55%
     - 611
     - 650
     - 467
   * - ``ahb_*``
     - 50% of 2.5 ns
     - 1,250
     - 1,250
     - 1,175

Setup uncertainty is 3% of the period (33.3 ps at 900 MHz, 35 ps at 850 MHz, 50 ps at 600 MHz, 75 ps on ``clk_fab``) and hold uncertainty 8 ps. The same budgets apply in ``func_lo`` as shares of 1.666 ns.

Resets
------

``mc_rst_n`` and ``fab_rst_n`` assert asynchronously and release through ``rse_rst_sync`` in each clock that they reach. Valid and ready outputs are cleared asynchronously by the synchronized reset, so they fall as the reset asserts. Every other register resets synchronously. The minimum assertion of 10 ns covers four cycles of ``clk_fab``, the slowest clock involved, which clears the two synchronizer stages with two cycles of margin. The effects of each reset alone are given in the interface specification.

Floorplan
---------

The outline is a 5:1 rectangle, and its height is set by the synthesized area at a starting utilization of 52%. The planned size of about 50,000 instances gives roughly 345 x 69 um. The placed figures of the trial netlist are in the run records.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - three ``fakeram_256x128``
     - 3 x 1,404 = 4,213
   * - four ``fakeregfile_64x64``
     - 4 x 234 = 936
   * - standard cells at the planned size
     - about 7,200
   * - core at 52% utilization
     - about 23,800 (345 x 69)

The three remap SRAMs are turned a quarter (84 x 16.72 um) and stand in one row near the north edge, centred on the host pins, with their pin edge facing south to the lookup logic. An 8 um strip between them and the north edge holds the host and AHB port registers. The four line-buffer SRAMs stand upright (8.36 x 28 um) as two back-to-back pairs in the south centre, between the fast and slow port regions, with their pins facing the swap datapath. The tracker, write-data store and response arbiter take the centre, and the tier port registers a strip along the south edge.

The 256-bit flows run north to south: host write data down to the issue logic, and read data up from the tiers and line buffers to the host port. The remap SRAMs block only M1 to M4, so these buses cross them on M5 and M7. The registers that drive output ports are held to the 8 um north strip and the 6 um south strip, beside their pins, because an output has only 45 to 60% of the period inside the block. The clock mux sits at the south centre beside the clock pins. The ``clk_fab`` test mux and tree stay in the north-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``ahb_*``, ``clk_fab`` and ``fab_rst_n`` (88 pins) at the west end, then the host data, mask and read data (544 pins) in byte order up to the remap SRAMs, then the other ``host_*`` pins (64)
   * - south
     - ``fast_*`` (608 pins) over the west half and ``slow_*`` (608 pins) over the east half up to the SRAMs, each with its data in byte order and its control pins at the east end, and ``clk_mc_hi``, ``clk_mc_lo`` and ``mc_rst_n`` at the centre
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The quarter-turned SRAM has its M4 pins on a horizontal edge, against the preferred direction of M4. Pin access to them was tried by detailed-routing the SRAM nets of the first trial placement, and it failed: 1,672 violations remained on M4 at the pin edge, against the macro's own supply stripes (run ``trial-turned-52``). The SRAMs therefore stand upright, with their pins on a vertical edge. No pin lies over the SRAM row, so the SRAMs need a 2 um halo above them rather than the 8 um north strip (review row R31). The core is then 88 um tall (the 84 um macro and a 2 um halo above and below), and the 5:1 die is 450.90 x 90.18 um at 32.1% utilization, so the area target stays open for that reason. Upright, the SRAMs block M2 and M4 over their whole height, so they stand in a row just east of the slow-tier pins, where they divide no logic, and every macro net routes clean there (run ``trial-upright``).

A detailed route of the whole placement on that floorplan did not converge (run ``route-full-adjacent``, 7.6 million violations after the first pass). In the middle of the 94 um core about 7,500 signal nets cross every vertical line, against some 6,000 horizontal tracks on M2, M4 and M6 before the grid and the router's reserve. That count is set by how the netlist divides, so spreading the cells along the strip did not lower it. The core was therefore held to at least 140 um, which gave the 5:1 die 711.45 x 142.29 um and a starting utilization of 13.8%, and the data pins of each 256-bit port are spread over the whole of their edge region in byte order, so that the logic spreads over the core. That outline routes globally with 3,291 gcells of overflow, against 842,573 in the 96 um strip (run record on the outline for routing). With the clock-gated netlist of 48,387 cells the least height that routes is 125 um, which gives the 5:1 die 635.85 x 127.17 um and a starting utilization of 16.0%. Byte slices of the datapath under their pins and a block of the lookup and ordering logic beside the SRAMs were tried at 94 um and raised the count across the busiest line from 7,283 to between 7,700 and 9,800 (run record on recovering the outline). The area target of 52% stays open for this reason as well.

The diagnosis after release 1.0 found most of that count elsewhere (run record on the cut diagnosis). The chain order sorted the flops by height before column, so the chains ran along the rows with a link across the whole core at each row end, and the placement that ran again after stitching drew each row's flops out along the core. With the chains in columns 2 um wide and stitched after the last placement, the busiest line of the same netlist carries 1,647 nets at 125 um instead of 4,266, and 1,909 at 88 um. The whole flow routes at 88 um with no violation (run record on the area recovery), so the upright SRAMs, not the cut, now set the core height.

The remap SRAMs close the east end of the core, with the host control pins (address, tag and handshakes) just west of them on the north edge. Each pair of line buffers stands in the south half under the mean position of the data pins of its two 64-bit lanes.

Power grid
----------

Signals use M1 to M7. Power uses the M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9 whose straps are the block's supply pins. The SRAMs' M4 supply pins are crossed by M5 straps. Each line-buffer register file has ten M5 straps of its own, 0.54 um apart, since at 900 MHz the static drop peaked at them with the core's 5.4 um straps alone. Static IR drop is held to 3% of the supply per rail (21 mV at 0.7 V), counting 2.0 mW per 256x128 macro and 0.8 mW per 64x64 macro (9.2 mW for the seven) on top of the logic's power from the workload run. The block is one level of the processor, so its 3% is its own share of the chip's drop budget.

Test
----

Scan uses 16 chains stitched after the last global placement, up and down columns 2 um wide, ``scan_en`` with its own buffer tree, and the ``clk_fab`` registers in chains of their own so that no chain crosses trees. No chain ends on a synchronizer's first stage. Each chain reaches its ``scan_out`` through an AND gate with ``test_mode``, so the scan outputs stay low in operation as the interface specifies. The paths from each scan flop to the next are timed in ``scan_shift`` alone. In that mode each tree takes ``scan_clk`` as a clock of its own, ``scan_clk_mc`` at the mux's combining gate and ``scan_clk_fab`` at the test mux, and each port is budgeted against the mean arrival of the tree that serves it. In shift every scan flop takes its scan input, so the hold of the scan flops' D pins from the ``clk_fab`` tree's registers is left out of that mode, and the scan shift simulation asserts it by passing patterns unchanged through every chain. Every other hold check of ``scan_shift`` is real: with ``test_mode`` at 1 the mux passes ``scan_clk``, and the first edge after ``scan_en`` falls samples D, so the port paths into the gated banks keep their hold check in that mode. The repair stage therefore has a ``scan_shift`` round, with the nets that are tight in the main mode held, before its round in the main mode.

The port reference in shift takes the early derate and a gated bank the late one over the whole insertion, with no common path, so those port paths bind in ``scan_shift`` at FF (about 29 ps short before padding on release 2.0's layout). Two measures take this at its cause. ``scan_clk`` enters at the west end, some 220 um from the mux, so the clock tree stage lays its entry as three SLVT repeaters along the south strip and holds them and the net from the floorplan on, which keeps repair's RVT buffers off it (104.8 ps from the pin to the mux output at FF, against 139.7 ps on release 2.0's layout). Each host and tier data input that drives gated registers then gets one of the kit's delay cells (HB4xp67, about 40 ps at FF) after its port buffer, where the hold repair had strung three or four buffers (run record on the power recovery). Each scan output leaves the block through a buffer after its gate. Flip-flops are RVT. SLVT is used on the clock path only, and stays at or under 28% of cells.

Size
----

The ordering tracker moves the size most, through its entry storage and the address comparators that every entry needs. ``TRACKER_DEPTH`` was planned at 32 and may be set between 24 and 48 to come nearest 50,000 instances. It is 24, and it bounds outstanding requests, not the line rate.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``TRACKER_DEPTH``
     - Cells
     - Registers
   * - first synthesis of the complete RTL (run ``synth-first``)
     - 32
     - 80,253
     - 16,572
   * - RTL after the setup fixes (run ``rtl-timing-after``)
     - 32
     - 60,575
     - 12,878
   * - the same RTL (run ``synth-depth-24``)
     - 24
     - 56,608
     - 12,406
   * - clock-gated banks and defined unused entry codes (commit ``623d050``)
     - 24
     - 48,387
     - 12,408

An enabled register bit costs three cells in this library (a flop with an inverted output, its inverter and a load-enable gate), so the banks whose enable is early take their clock through a gate instead, one gate to a byte column of a beat (420 gates). At 24 entries the entry index has eight codes that name no entry. Every read by entry index is zero at those codes, no allocation can produce one, and a write to one changes nothing. With that, the proof that the synthesized netlist equals the RTL ends equivalent in 23 s, where it stayed undecided at 24 entries before (run ``equivalence-depth-24``).
