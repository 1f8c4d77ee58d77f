Offing-RSE interface specification
==================================

Offing-RSE presents the host with one flat space of 2^30 lines of 64 bytes, four times the size of the local DDR5 behind it. It keeps each line in one of two tiers: the fast tier (local DDR5, 2^28 line slots) and the slow tier (CXL-attached memory, 3 x 2^28 line slots). The block is the top module ``offing_rse``. This document gives everything that is seen at its ports and registers, and it is the reference from which the testbench is written.

Lines form congruence groups of four members. Group ``g`` owns fast slot ``g`` and slow slots 1 to 3 of ``g``. A 2-bit location tag per group names the member that holds the fast slot. A read of a line that sits in slow memory moves it into the fast slot by a swap, which is visible only as tier traffic and as a change of the tag in memory.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk_mc_hi``
     - 900 MHz (1.111 ns) for DDR5-7200, or 850 MHz (1.176 ns)
     - high bin source of ``clk_mc``
   * - ``clk_mc_lo``
     - 600 MHz (1.666 ns)
     - low bin source of ``clk_mc``
   * - ``clk_fab``
     - 400 MHz (2.5 ns)
     - AHB-Lite port
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - scan shift only

``clk_mc`` is made inside the block by a glitch-free mux from ``clk_mc_hi`` or ``clk_mc_lo``. The host port and both tier ports are synchronous to ``clk_mc``, so the neighbours clock them with the source that the block has selected (the high bin after ``mc_rst_n``). All four input clocks are asynchronous to one another.

Ports
-----

Every output is driven from a register, and no path runs combinationally from an input to an output. Each channel is a valid/ready channel: a beat is transferred in a cycle in which valid and ready are both high, and a valid beat must be held unchanged until it is transferred.

Host request (north)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``
     - in
     - 1
     - beat valid
   * - ``host_req_ready``
     - out
     - 1
     - beat accepted when valid is high
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write
   * - ``host_req_addr``
     - in
     - 40
     - line address
   * - ``host_req_tag``
     - in
     - 8
     - returned with the response
   * - ``host_req_data``
     - in
     - 256
     - write data of this beat
   * - ``host_req_mask``
     - in
     - 32
     - byte enables of this beat (bit i enables byte i)
   * - ``host_req_last``
     - in
     - 1
     - last beat of the request

A write is two beats. Beat 0 carries bytes 0 to 31 of the line and beat 1 carries bytes 32 to 63, with ``host_req_last`` high on beat 1 only. Idle cycles may come between the two beats of a write. ``write``, ``addr`` and ``tag`` are equal on both beats. A read is one beat with ``host_req_last`` high, and its data and mask are ignored. The host may keep tags unique or not; the block never compares them.

Host response (north)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``host_rsp_valid``
     - out
     - 1
     - beat valid
   * - ``host_rsp_ready``
     - in
     - 1
     - beat accepted
   * - ``host_rsp_tag``
     - out
     - 8
     - tag of the request
   * - ``host_rsp_data``
     - out
     - 256
     - read data of this beat, zero for a write or an error
   * - ``host_rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``host_rsp_error``
     - out
     - 1
     - the request failed

Every accepted request gets exactly one response with its tag. A read response is two beats (bytes 0 to 31, then bytes 32 to 63, ``last`` on the second), with ``error`` equal on both beats. A write response is one beat with ``last`` high. No beat of another response comes between the beats of one response, though idle cycles may. Responses to different requests may come in any order. The host must accept responses without waiting for the block to accept its own requests.

Tier ports (south)
~~~~~~~~~~~~~~~~~~

The fast tier port (``fast_cmd_*``, ``fast_rsp_*``, south west) and the slow tier port (``slow_cmd_*``, ``slow_rsp_*``, south east) are alike.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``*_cmd_valid``
     - out
     - 1
     - command beat valid
   * - ``*_cmd_ready``
     - in
     - 1
     - beat accepted
   * - ``*_cmd_write``
     - out
     - 1
     - 1 for a write
   * - ``*_cmd_addr``
     - out
     - 40
     - line address within the tier
   * - ``*_cmd_tag``
     - out
     - 8
     - returned with the tier's response
   * - ``*_cmd_data``
     - out
     - 256
     - write data of this beat
   * - ``*_cmd_mask``
     - out
     - 32
     - byte enables of this beat
   * - ``*_cmd_last``
     - out
     - 1
     - last beat of the command
   * - ``*_rsp_valid``
     - in
     - 1
     - response beat valid
   * - ``*_rsp_ready``
     - out
     - 1
     - beat accepted
   * - ``*_rsp_tag``
     - in
     - 8
     - tag of the command
   * - ``*_rsp_data``
     - in
     - 256
     - read data of this beat
   * - ``*_rsp_last``
     - in
     - 1
     - last beat
   * - ``*_rsp_error``
     - in
     - 1
     - the command failed

Commands follow the beat rules of the host request: a write is two beats with a byte mask on each, a read is one beat. The tier must carry out commands to one address in the order in which it accepted them, and it may answer commands in any order. A read is answered by two consecutive beats of data with ``last`` on the second (no other response between them), a write by one beat with ``last``. A tier sets ``error`` equally on both beats of a read response. ``error`` on a read response means that the data is not valid. On a write response it means that the write was not done. The block never has two commands outstanding with one tag on one port. Tags below ``0x80`` name host requests, and tags with bit 7 set name the block's own operations (swap reads and writes, fills, tag write-through).

AHB-Lite (north, west end)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, and ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out, all on ``clk_fab``, as an AHB-Lite slave with ``HBURST`` and ``HPROT`` left out. Every access that reaches the register file inserts wait states while it crosses to ``clk_mc`` and back. Errors use the two-cycle ERROR response.

Resets, clocks and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``mc_rst_n``
     - in
     - reset of the engine, active low, asynchronous assertion (south centre)
   * - ``fab_rst_n``
     - in
     - reset of the AHB interface, active low, asynchronous assertion (north west)
   * - ``test_mode``
     - in
     - 1 in scan test; 0 in operation
   * - ``scan_en``
     - in
     - scan shift enable; 0 in operation
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs, 0 in operation

Address map
-----------

``host_req_addr`` is a line address. Bits 29:28 are the member ``m`` and bits 27:0 the group ``g``. A request with any of bits 39:30 set is out of range.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - location tag ``t`` of group ``g``
     - 2-bit value in the metadata region, 0 after the memory is initialized
   * - member in the fast slot
     - member ``t`` (member 0 when ``t`` is 0)
   * - member 0 when ``t`` is not 0
     - slow slot ``t``
   * - member ``m`` not 0 and not ``t``
     - slow slot ``m``
   * - fast tier address of fast slot ``g``
     - ``g``
   * - slow tier address of slow slot ``k`` of ``g``
     - ``(k - 1) * 2^28 + g``
   * - tag word ``w`` of group ``g``
     - ``g >> 5``; group ``32w + i`` at bits ``2i+1:2i``
   * - metadata line of word ``w``
     - fast tier address ``META_BASE + (w >> 3)``; word ``w[2:0]`` of the line, where 64-bit word ``k`` is bytes ``8k`` to ``8k+7`` (words 0 to 3 in beat 0)
   * - metadata region
     - fast tier addresses ``META_BASE`` to ``META_BASE + 2^20 - 1``
   * - reserved groups
     - groups whose fast slot lies in the metadata region, that is ``g[27:20] = META_BASE[27:20]``

Tier addresses are zero-extended to 40 bits. The metadata region holds every tag and is owned by the block, so the groups that it overlays are reserved. A request to any member of a reserved group gets an error response and touches no memory.

Memory behaviour
----------------

Normal operation
~~~~~~~~~~~~~~~~

The block behaves as one memory of 2^30 lines. A write stores the bytes that its masks enable. A read returns, for every byte of the line, the value of the newest write to that byte among the requests accepted before it, or the initial content of the line if there is none. Requests are ordered by the cycle in which their first beat was accepted.

A write response is sent once the write has completed at its tier or has been merged into a swap's line buffer. A read response is sent once the data is complete. Neither response waits for unrelated requests.

The initial content of member ``m`` of group ``g`` is what its tier holds at the member's location under the tag that the metadata region holds when the block is enabled. Software initializes the metadata region (all tags 0 means that every member is at home) before it sets ``CTRL.ENABLE``.

Remap cache
~~~~~~~~~~~

Tag words are cached in a 4-way remap cache of 256 sets, with set ``w[7:0]`` and cache tag ``w[22:8]``, and pseudo-LRU replacement. A lookup that misses reads the metadata line on the fast port (a fill), keeps the one word, and then continues with the request. A miss blocks later lookups until its word is installed. A fill that returns an error installs nothing, and its request gets an error response. Every tag change is written through to the metadata line at once as a two-beat fast write whose mask enables only the 8 bytes of that word, so the cache never holds a value that memory lacks unless that write fails. After ``mc_rst_n`` every set is invalid.

Swaps
~~~~~

A read of a member that sits in slow memory starts a swap that brings that member into the fast slot. Writes never start a swap.

.. list-table::
   :header-rows: 1

   * - Tag ``t``, member read ``m``
     - Swap
     - New tag
   * - ``t = 0``, ``m`` not 0
     - exchange member ``m`` (slow slot ``m``) with member 0 (fast slot)
     - ``m``
   * - ``t`` not 0, ``m = 0``
     - exchange member 0 (slow slot ``t``) with member ``t`` (fast slot)
     - 0
   * - ``t`` not 0, ``m`` not 0, ``m`` not ``t``
     - restore (exchange ``t`` and 0, tag 0), then promote (exchange 0 and ``m``)
     - ``m``

An exchange reads both lines into a line buffer (16 swap slots, two lines each), then writes the slow line to the fast slot and the fast line to the slow slot. The tag changes, and is written through, only after both reads of the exchange have returned without error. The triggering read is answered from its line as it arrives. In a restore and promote, the triggering read is answered from slow slot ``m`` at once. The promote starts only after the restore's writes and its tag write-through have completed, and it is dropped if the restore failed.

A group has at most one swap in flight. A read of a slow member whose group is already swapping, or that finds no free swap slot, is answered from the member's current location. Its swap waits and is decided again from the tag as it then stands, once the group's swap completes or a slot frees. A waiting swap whose tag word has meanwhile left the remap cache is dropped, since its read has been answered already.

If either read of an exchange returns an error, the exchange writes each line's bytes merged from host writes, masked, back to that line's old slot, leaves the tag unchanged and ends. Each read waiting on a line is answered once, with that line's data, or with an error if that line's read failed. The triggering read gets an error only if its own line's read failed.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests meeting on
     - Outcome
   * - one line
     - carried out in acceptance order, so a read sees every older write and no younger one; back-to-back requests at the minimum spacing are included
   * - one line that is swapping
     - the same outcome: a read is answered from the line buffer once its line is complete there and every older write to that line has merged; a write merges into the buffer with its byte mask, after every older read of that line has its data; once the write-out has started, requests go to the line's new location behind the swap's write
   * - two writes waiting on one buffer line
     - they merge in age order, so a later read returns the younger write's bytes
   * - a line and a swap that starts in the same cycle
     - the request is ordered after the swap and follows the swapping-line rules
   * - different members of one group
     - independent data; at most one swap per group, further swaps wait
   * - groups sharing a tag word or a set
     - independent; no tag update is lost (a lookup sees every older tag change)
   * - a full set of swap slots
     - the read is answered from its current slot and its swap waits
   * - one tier address
     - the block issues commands in the order that the rules above need; the tier carries them out in the order accepted
   * - different tier addresses
     - order free; on a command port the priority is swap write-out, swap read, fill and write-through, host requests
   * - the response port
     - order free between requests; beats of one response consecutive

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Response
     - Memory
   * - address bits 39:30 not zero
     - error
     - untouched
   * - reserved group
     - error
     - untouched
   * - fill read error
     - error to the request that missed
     - untouched, nothing installed
   * - tier read error on a host read
     - error
     - untouched
   * - tier write error on a host write
     - error
     - the write may be lost
   * - swap read error
     - error only to reads of the failed line
     - merged bytes written back, tag unchanged
   * - swap write-out, write-back or tag write-through error
     - no response
     - that line, or that tag in memory, may be lost

Registers
---------

The registers are 32 bits wide at byte offsets of the AHB address. Only word accesses (``hsize`` 2, ``haddr[1:0]`` 0) are legal, and any other access ends with ERROR and has no effect. Unmapped offsets read 0 and ignore writes. Bits that a register does not list read 0 and ignore writes. An access while the ``clk_mc`` domain is in reset ends with ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52534501
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - META_BASE
     - RW
     - 0
     - bits 27:20, line address bits 27:20 of the metadata region; a write while ENABLE is 1 has no effect; a write while ENABLE is 0 applies to later fills, write-throughs and the reserved groups, and the remap cache keeps its words
   * - 0x00C
     - RATE
     - RW
     - 0
     - bit 0 TARGET_LO; writing a bin other than the current one starts a switch, writing the current bin has no effect
   * - 0x010
     - RESUME
     - WO
     - 0
     - writing 1 to bit 0 ends the pause after a switch, and a write has no effect outside a pause; reads 0
   * - 0x014
     - STATUS
     - RO
     - 0
     - bit 0 READY, bit 1 SOURCE_LO, bit 2 DRAINING, bit 3 SWITCHING, bit 4 PAUSED, bit 5 IDLE
   * - 0x020
     - CNT_READ
     - RO, write clears
     - 0
     - host reads accepted
   * - 0x024
     - CNT_WRITE
     - RO, write clears
     - 0
     - host writes accepted
   * - 0x028
     - CNT_HIT
     - RO, write clears
     - 0
     - lookups that hit the remap cache
   * - 0x02C
     - CNT_MISS
     - RO, write clears
     - 0
     - lookups that missed (fills started)
   * - 0x030
     - CNT_SWAP
     - RO, write clears
     - 0
     - swap slots taken (a restore and promote counts once)
   * - 0x034
     - CNT_ERROR
     - RO, write clears
     - 0
     - error responses sent to the host
   * - 0x038
     - CNT_TRACKER_FULL
     - RO, write clears
     - 0
     - ``clk_mc`` cycles in which an accepted request waits for a tracker entry and every entry is taken

Every accepted request that is in range and not reserved counts once in CNT_HIT or in CNT_MISS. The counters are 32 bits and wrap. A write to a counter clears it, and an event in the cycle of that write is not counted. STATUS.READY is set once every set has been invalidated after ``mc_rst_n``. SOURCE_LO is 1 while the mux reports ``clk_mc_lo`` as its source. IDLE is 1 when no request, swap, fill or response is in flight. ``host_req_ready`` is high only while READY and ENABLE are 1 and no switch is in progress (DRAINING, SWITCHING and PAUSED all 0).

Software sets the block up after ``mc_rst_n`` by waiting for READY, writing META_BASE, and setting ENABLE.

Tracker-full counter
~~~~~~~~~~~~~~~~~~~~

An accepted request waits in a request queue of two entries until the ordering tracker takes it. The tracker has TRACKER_DEPTH (24) entries. A request takes one in the cycle in which it leaves the queue, and it holds it until the last beat of its response has been handed to the host response queue, or, for a read whose swap was deferred, until that swap has been settled. CNT_TRACKER_FULL counts exactly those ``clk_mc`` cycles in which at least one accepted request is in the request queue and no tracker entry is free. Such a cycle counts whether or not another condition would also hold the request back in it, so a cycle in which the block is disabled, draining, switching or paused, in which a deferred swap is taken back ahead of new requests, or in which no swap slot is free, counts as long as both conditions hold. An entry is released no later than the host receives the last response beat of its request, unless a deferred swap parks it, so in a run in which no read starts a swap and the host keeps no more than 23 requests outstanding (accepted and not yet answered with their last response beat) the counter stays 0.

The counter behaves like the other counters. It wraps after 2^32 - 1, a write clears it, and a cycle that would count in the cycle of that write is not counted. The read value is the count up to the ``clk_mc`` cycle in which the register file takes the access. That cycle follows the AHB access by the request's crossing into ``clk_mc``, two or three ``clk_mc`` cycles, so two reads taken while the tracker stays full and a request keeps waiting differ by the number of ``clk_mc`` cycles between them, within one cycle either way.

Counting goes on across a rate switch and counts cycles of whichever clock drives ``clk_mc``. Requests still in the queue when DRAINING rises are taken as entries free, and the cycles in which they wait on a full tracker count. The queue is empty once the drain has ended, so nothing counts while the block switches or is paused, and the value read after RESUME is the value before the switch plus the cycles counted during the drain. ``mc_rst_n`` clears the counter, which reads 0 in the first access after that reset that does not end with ERROR. ``fab_rst_n`` alone leaves it unchanged and counting, so the first access after that reset reads the count of every cycle before and during it.

Rate switch
-----------

The channel drops to the low bin under thermal throttling and later returns. The block changes the source of ``clk_mc`` without a reset, in step with the channel controllers.

1. Software writes RATE with the new bin. STATUS.DRAINING rises and ``host_req_ready`` falls, within six ``clk_mc`` cycles of the ``clk_fab`` edge that follows the one sampling the write's address. Writing the old bin back while the block drains cancels the switch, a RATE write while SWITCHING redirects the switch, which pauses on the bin last written, and a RATE write while paused starts a new switch with the ports still idle.
2. The block waits until no request, swap, fill or response is in flight. Responses still flow while it drains.
3. DRAINING falls and SWITCHING rises. The mux turns its current source off and the new one on.
4. Once the mux reports the new source, SOURCE_LO shows it, SWITCHING falls and PAUSED rises. Every port is idle: no valid and no ready is high.
5. The power manager moves both channel controllers, and with them the host and tier interfaces, to the new bin, then writes RESUME.
6. PAUSED falls and the block accepts requests again.

From the end of the drain to the mux reporting its new source (steps 3 and 4) takes at most 16 cycles of ``clk_mc_lo``. No high or low time at the mux output is shorter than 588 ps. No request is lost, reordered or corrupted by a switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
     - Minimum length
   * - ``mc_rst_n``
     - the engine, the register file, the clock mux (back to ``clk_mc_hi``), and the AHB side's pending register request
     - nothing of the engine; memory contents and the metadata region
     - 10 ns
   * - ``fab_rst_n``
     - the AHB interface and its half of the register handshake
     - the register file and the engine; a register write that has started to cross completes
     - 10 ns

Both resets assert asynchronously and release through a synchronizer in every clock they reach. 10 ns is four cycles of ``clk_fab``, the slowest clock that either reset must clear, and more than four cycles of every other clock. While a reset is asserted no port behind it accepts a transfer: every valid and ready output of its domain is low from the moment it asserts, not from the next clock edge, after the delay of the reset tree (up to 1.39 ns at SS on the routed layout of release 1.0, and within 1.30 ns on that of release 1.1, run record on the rate switch under traffic). ``ahb_hreadyout`` is low from the moment ``fab_rst_n`` asserts until the AHB interface has left reset, two to three cycles of ``clk_fab`` after the release, so a transfer presented in that time is stalled, not lost. Note that this departs from the AHB-Lite recommendation of a high ``HREADYOUT`` during reset. It is done so that no transfer is taken while the interface is still in reset, including one in the first cycle after ``fab_rst_n`` ends.

``mc_rst_n`` is shared with the mesh stop's side of the host port and with both channel controllers' engine-side interfaces, and it returns the controllers to the high bin, so no transfer survives it and both sides restart on ``clk_mc_hi``. No register write survives it, even one whose crossing had started; such an access ends with ERROR, unless it ends within three ``clk_fab`` edges of the assertion, which the AHB side sees through a two-flop synchronizer. A read that ends OKAY then returns its register's value, and a write that ends OKAY then was taken before the reset and is cleared by it. For up to 13 ns after its release a register access can still end with ERROR, while the reset is released in both clock domains. After its release the block invalidates all 256 sets (about 260 cycles of ``clk_mc``), sets STATUS.READY, and stays disabled with ``host_req_ready`` low until software has written META_BASE and set ENABLE. The two lines of a swap in flight at that reset hold undefined data. Every other line stays valid, because tags are written through only once both lines of an exchange have been read.

``fab_rst_n`` alone leaves the engine running. An access in flight at that reset is abandoned on the bus, but a register write that has begun to cross keeps its address and data until it is acknowledged, and the next access waits for that acknowledge. A write begins to cross at the end of its first data-phase cycle, and not if ``fab_rst_n`` has asserted by then. A write that has begun to cross is carried out exactly once.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - hit latency
     - 4 cycles of ``clk_mc`` (limit 6)
     - from the cycle in which the request's first beat is accepted to the cycle in which the tier command is valid at the pins, remap hit, no contention
   * - write line rate
     - one line every 2 cycles (two beats)
     - remap hits that start no swap, tier ready, tier round trip (from the cycle in which a command's first beat is accepted to the cycle in which the last beat of its response is accepted) at most 2 x TRACKER_DEPTH - 6 cycles (42 cycles: 46.7 ns at 900 MHz, 49.4 ns at 850 MHz)
   * - read line rate
     - one line every 2 cycles (``host_req_ready`` is low in the cycle after a read is accepted)
     - as above
   * - swapping read rate
     - about one line every 6 cycles, and never more than one every 5
     - every read starts a swap, tag words cached, tiers ready at a fixed latency of 3 cycles; each swap puts five beats on the fast command port (the read of line B, the two-beat write-out of line A and the two-beat tag write-through)
   * - outstanding requests
     - TRACKER_DEPTH (24)
     - requests and swaps in flight
