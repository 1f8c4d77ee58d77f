Offing-RSE engine core microarchitecture
========================================

The engine core is the clk_mc logic of ``offing_rse`` between the host port and the two tier ports. It takes one host request every two cycles, finds the tier location of the line through the remap cache, orders the request against every request and swap in flight, and sends it to the fast or the slow port. Reads of lines that sit in slow memory start swaps, which move the line into the fast slot through the line buffers. This manual describes the core as built in ``rtl/``. What is seen at the ports and registers is given in the interface specification, and this manual does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contains
   * - ``rse_host_if``
     - ``u_host_if``
     - host request store (the pin registers), ready rule, response output register and its queue
   * - ``rse_tracker``
     - ``u_tracker``
     - pipeline registers of cycles 2 and 3, the decision of cycle 3, ``TRACKER_DEPTH`` entries, deferred swaps, answer selection
   * - ``rse_remap``
     - ``u_remap``
     - ``u_remap_tag``, ``u_remap_loc0``, ``u_remap_loc1``, lookup, held rows, location engine, fill, tag write-through, set invalidation
   * - ``rse_swap``
     - ``u_swap``
     - 16 swap slots, merge masks, control of both line buffer ports, tag update requests
   * - ``rse_linebuf``
     - ``u_linebuf``
     - ``u_linebuf0`` to ``u_linebuf3``
   * - ``rse_issue``
     - ``u_issue_fast``, ``u_issue_slow``
     - command buffer and tier port register of one port
   * - ``rse_resp``
     - ``u_resp``
     - tier response input buffers, routing by tag, host response arbitration, answers from the tracker
   * - ``rse_pkg``
     -
     - command classes, tier tag codes, entry states, address and pseudo-LRU functions

The top also holds ``u_clk_mux``, ``u_clk_tmux``, ``u_regs``, ``u_rate`` and the reset synchronizers ``u_mc_rst_sync`` (``mc_rst_n`` into ``clk_mc``) and ``u_fab_rst_sync`` (``fab_rst_n`` into ``clk_fab``). ``scan_out`` is tied low until the chains are stitched in layout, where an AND gate with ``test_mode`` holds each scan output low in operation, and ``scan_in`` and ``scan_en`` are not read by the RTL.

Pipeline
--------

A request moves through the stages below. Cycle 0 is the cycle in which its first beat is accepted at the pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register holding the request
     - Work
   * - 0
     - pins
     - handshake, and the beat is written into the host request store
   * - 1
     - request store head
     - tracker match against every entry, allocation of a free entry, and set index to the three remap SRAMs
   * - 2
     - ``s2_*``
     - SRAM rows out, way compare against the SRAM rows and the held rows, word select and 2-bit tag select, and swap slot probe on the group
   * - 3
     - ``s3_*``
     - location resolved from the tag and the swapping-line rules applied, then the command is pushed to the port's command buffer, or loaded into the empty port register
   * - 4
     - tier port register
     - command valid at the fast or slow pins

A remap hit that starts no swap reaches the tier pins four cycles after its first beat, against the limit of six. The request store is two entries deep, each holding the header and both data beats. A request leaves cycle 1 only when ``s2`` is empty, and leaves cycle 2 only when ``s3`` is empty. At the line rate a request stays one cycle in each stage, so requests two cycles apart never wait, and the decision of cycle 3 does not feed the load enables of ``s3``. Because requests are at least two cycles apart, SRAM lookups are too, and every second cycle of each remap SRAM is free for writes.

A request that cannot leave cycle 2 when its SRAM rows are out drops them. It looks up again in a later cycle in which ``s3`` is empty, so its lookup result is never older than one cycle when it enters ``s3``.

Cycle 2 keeps the SRAM data path short. The cache tags of the SRAM row and of both held rows are compared at once, and the held-row match, which comes from registers, only chooses among the compare results. The hits are one-hot, because a tag word is cached in one way at most, so the way and the 2-bit tag are formed by AND-OR and not by a priority chain. The probe of the swap slots also registers the slot's line A and B members and its bank into ``s3``, since these cannot change while cycle 2 or 3 holds the slot.

The request store entries, the host response queue, the response input buffers, the swap merge masks, the waiting-write places and the tracker fields that load together take their clock through ``rse_icg``, one gate to a byte column of a beat, with ``scan_en`` as the test enable. A waiting-write place loads each byte column and its mask bit through the column's gate, its slot, line and entries through a gate that opens as a write enters it, and its sets of older readers and of places ahead through a gate that is open while the place is taken, so a free place draws no clock. The wide fields of each tier command port (address, tag, data and mask) load through a gate to each byte whose enable is the port's free signal, so the late ``cmd_ready`` reaches 42 gates instead of a tree of some 340 load enables, and no gate's branch spans the port. A free entry of the request store, of the queue and of the response input buffers loads its port's data in every cycle, so that each gate's enable comes from the entry's own valid flop and no port handshake reaches a gate. Outputs are unchanged while their valid is high. While ``fast_cmd_valid`` or ``slow_cmd_valid`` is low, the command data pins follow idle host data.

Each macro clock pin also has its own ``rse_icg``, in the macro's wrapper. ``clk`` of a 256x128 macro passes in the cycles in which its ``enable`` is high, and ``wclk`` and ``rclk`` of a register file in the cycles of its write and read enables. The enables reach the macro's ``ce_in``, ``wen_in`` and ``ren_in`` as before. A stopped macro holds its read data, and no logic reads a macro output except in the cycle after an access of that macro, so the read data that the logic sees is the same as with a free-running clock. The register file wrapper keeps its assertion that no row is read and written in the same cycle.

Host port
---------

``host_req_ready`` is a register. It is high in the next cycle when the clk_mc domain is ready and enabled, no rate switch holds requests, and the request store has room after this cycle's accept and release. It is low in the cycle after a read beat is accepted, which gives the line rate of one request every two cycles. After the first beat of a write it is held high for the second beat whatever else happens, so no write is left half accepted.

Responses leave through ``host_rsp_*``, which are driven by an output register with a two-entry queue behind it. The beat to load is chosen without ``host_rsp_ready``, which only enables the output register. The response router registers each beat before it enters the queue, so its arbitration reaches only that register and not the queue's wide enables. It counts the registered beat against the free places and never pushes into a full queue.

Remap cache
-----------

Each of the three SRAMs holds one row per set. Set ``w[7:0]`` and cache tag ``w[22:8]`` come from tag word ``w = group >> 5``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits of a row
     - Content
   * - ``u_remap_tag``
     - ``16w+15`` and ``16w+14:16w`` for way ``w``, and ``66:64``
     - valid and cache tag of each way, and pseudo-LRU
   * - ``u_remap_loc0``
     - ``63:0``, ``127:64``
     - tag word of way 0, of way 1
   * - ``u_remap_loc1``
     - ``63:0``, ``127:64``
     - tag word of way 2, of way 3

The pseudo-LRU is a three-bit tree. Bit 0 names the pair that holds the victim, and bits 1 and 2 the victim within ways 0 and 1 and within ways 2 and 3. An access points the bits away from the way used.

Held rows
~~~~~~~~~

The SRAMs have no write mask, so every change of a row is applied to a held copy, and the copy is written whole in a cycle without a lookup. A lookup takes a held copy in place of the SRAM row of its set. Two kinds of held rows exist.

* Rows of ``u_remap_tag`` are held in a two-entry table by set. A hit whose pseudo-LRU bits change puts its row, with the new bits, into the table one cycle after the lookup, and a fill installs its way there. A change to a set that is already held is made to that copy. A lookup is allowed only while the table has a free entry for its own change and for a change still on its way.
* Rows of ``u_remap_loc0`` and ``u_remap_loc1`` are changed by the location engine, one at a time. It reads the row in a free cycle, replaces one tag word or one 2-bit tag in it, holds the result (``engine_row``) until a free cycle lets it write the row, and lookups of that set take the held row meanwhile.

So every lookup and every row write sees every older tag change, including those of other groups in the same word and of other ways in the same row.

Fill
~~~~

A lookup that misses leaves its request waiting in cycle 3 and starts a fill, and no further lookup is allowed until the fill ends. The fill reads metadata line ``META_BASE + (w >> 3)`` on the fast port with tag ``0xC0``, keeps word ``w[2:0]`` of it, and chooses a victim way: the lowest invalid way, else the pseudo-LRU way, else the lowest way that no swap has pinned. With all four ways pinned it waits for a pin to be released. It then installs the valid bit, cache tag and pseudo-LRU through the tag table and the word through the location engine, and hands the request its tag and way. A fill that returns an error installs nothing and turns its request into an error response.

Tag update and write-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A swap asks for its tag change once both reads of an exchange have returned without error. The location engine changes the 2-bit tag in the held row and, in the same cycle, broadcasts the group and new tag, so a request in cycle 2 or 3 of that group takes the new tag. The engine holds its group for at least one cycle before the broadcast, so each stage compares the engine's group with the group that it will hold one cycle ahead and keeps the result in a register. An assertion in ``rse_tracker`` checks that the group does not change into the broadcast cycle. It then writes the row and pushes the write-through: a two-beat fast write to the metadata line, tag ``0xA0`` plus the slot, whose mask enables the 8 bytes of the word in beat ``w[2]`` and none in the other beat. Write-throughs leave the engine in the order of the changes, so two changes of one word reach memory in order. The way that holds a swapping group's word is pinned from the swap's start until the slot frees, which is after its last write-through has completed.

After ``mc_rst_n`` the engine writes zero rows into all 256 sets of ``u_remap_tag`` in 256 cycles and then reports ready. The location SRAMs are not cleared, because no way is valid.

Tracker
-------

The tracker holds every host request from cycle 1 until its last response beat has been pushed. Its tier tag is the entry number (``0x00`` to ``TRACKER_DEPTH - 1``), so it is unique among outstanding commands.

.. list-table::
   :header-rows: 1

   * - Entry field
     - Bits
     - Use
   * - ``entry_state``
     - 3
     - state below
   * - ``entry_host_tag``, ``entry_write``
     - 9
     - response tag and kind
   * - ``entry_group``, ``entry_member``
     - 30
     - match of later requests, and the group of a deferred swap
   * - ``entry_slot``, ``entry_line``, ``entry_buffer``
     - 6
     - line buffer line that answers a read
   * - ``entry_error``
     - 1
     - error of an answer
   * - ``entry_defer``, ``entry_defer_any``, ``entry_defer_slot``, ``entry_retry_ready``, ``entry_retrying``
     - 8
     - deferred swap

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left when
   * - ``ENTRY_FREE``
     - unused
     - allocated in cycle 1
   * - ``ENTRY_PIPE``
     - in cycle 2 or 3
     - cycle 3 decides
   * - ``ENTRY_TIER``
     - command sent, tier response awaited
     - its last response beat is pushed
   * - ``ENTRY_BUFFER``
     - read waiting for its swap line to be complete
     - the line completes, or, for the read that started the swap, its last beat is passed on
   * - ``ENTRY_ANSWER``
     - response ready (error, merged write, or read from the line buffer)
     - the response router takes it
   * - ``ENTRY_SENDING``
     - response being pushed
     - its last beat is pushed
   * - ``ENTRY_PARKED``
     - response done, deferred swap still waiting
     - the deferred swap is settled
   * - ``ENTRY_MERGE``
     - write waiting in a waiting-write place to merge into its swap line
     - its place's second beat merges

The states are registered from their next value, and so is the flag that no entry is free, which feeds ``CNT_TRACKER_FULL`` from a register of the tracker instead of from a decode of every state.

In cycle 1 every entry compares its group and member with the new request, and the result travels with the request as ``s2_same_line`` and ``s3_same_line``. The entries that a bit names are all older than the request. A stale bit can only name an entry that was freed and allocated again to a younger request, which is still in cycle 2 and never in a waiting state, so the vector needs no clearing.

Decision of cycle 3
~~~~~~~~~~~~~~~~~~~

Cycle 3 is the single point at which requests are ordered against swaps, and it is the only place that starts a swap. Its rules, in order:

#. A write waits until its second beat is in the request store.
#. An out-of-range or reserved request goes to ``ENTRY_ANSWER`` with an error. It makes no lookup and no tier command.
#. A miss waits for its fill.
#. If the group has a swap in flight, the member decides. A member that is line A or B of the slot's current exchange follows the swapping-line rules below. Any other member sits in its own slow slot and is sent there, and a read of it defers its swap until that slot frees.
#. Otherwise the location follows from the tag: member ``t`` is in the fast slot, member 0 is in slow slot ``t``, and member ``m`` is in slow slot ``m``. Writes and fast reads are sent. A slow read starts a swap when a slot is free. In the exchanges where the read member is line A (``t = 0`` or ``m = 0``) the read sends no command, and the slot answers it with line A as the two beats arrive from the slow port. In a restore and promote the read is sent to slow slot ``m`` at once. With no free slot the read is sent and its swap deferred.

The swapping-line rules for a request to line ``L`` of slot ``s``:

* Before ``L`` has been written out, a read goes to ``ENTRY_BUFFER``, or straight to ``ENTRY_ANSWER`` when ``L`` is already complete and no write waits on it. A write with no older reader of the line and no waiting write on it merges its two beats into the buffer in two consecutive cycles, adds its byte masks to the line's merge mask, and goes to ``ENTRY_ANSWER``. The older readers are taken from a register (``s3_older_reader``), one cycle late. While a request is in cycle 3 no younger entry can start to wait, and none starts in the cycle that it enters, so the late copy can only delay a merge by one cycle.
* A write that must wait for an older reader of ``L``, still waiting for its data or being answered from the buffer, or for an older waiting write to ``L``, leaves cycle 3 for a waiting-write place with the bytes and masks of both beats, and its entry goes to ``ENTRY_MERGE``. It joins the youngest place of ``L`` when no read of ``L`` has come since that place was taken and the place has not been chosen to merge: its bytes replace the place's bytes under its masks, and the masks are ORed. Otherwise it takes a free place, which keeps the set of older readers of ``L`` and the older places of ``L``. The set of readers only shrinks, and a write that joins has no older reader outside it. A place merges once both are empty, chosen a cycle ahead among the ready places, ahead of a merge from cycle 3 but never between that merge's two beats. Every entry of the place then goes to ``ENTRY_ANSWER``. A read of ``L`` in cycle 3 records the places waiting on ``L``, closes them to later writes, and stays in ``ENTRY_BUFFER`` until they have merged. A waiting write holds its slot like the request in cycle 3, so the slot neither writes ``L`` out nor frees before the merge.
* There are ``MERGE_WAIT_DEPTH`` places, ``TRACKER_DEPTH`` / 2 + 2 (14). A place whose older readers have not all been answered is kept by one of them and by at least one write, and no read keeps two places, because a new place of a line is taken only after a read of that line has closed the last one. Every other place is ready, or waits only for the older place of its line that is merging. Places become ready as their last reader is answered, one answer of two beats at a time, and the merge port takes one place every two cycles, so no more than three such places are taken at once. A write in cycle 3 holds an entry of its own, so with 24 entries at most 13 places are taken when it needs one, and it never waits for a place. The argument is not proved formally. The core smoke test fails if all places are ever taken, and its cases with alternating reads and writes of held lines take 12.
* After ``L`` has been written out, the request is sent to the line's new location (line A to the fast slot, line B to slow slot ``k``, or the old slots after a failed exchange). The port's command buffer places it behind the write-out.

A write merges in two consecutive cycles, and a younger read of the line waits for it in cycle 3 or in ``ENTRY_BUFFER``, so it always finds both beats merged.

Nothing reads the answer fields of an entry in ``ENTRY_PIPE``, so cycle 3 writes its entry's slot, line, buffer flag and error in every cycle, and only the entry state waits for the decision.

Deferred swaps
~~~~~~~~~~~~~~

A deferred swap waits in its entry for a slot to free, the slot of its group or any slot. The lowest ready entry is found in one cycle and its group and member are read out into registers in the next, where the entry is checked again. Nothing but its own return clears a found entry's flags, so it stays ready. It then comes back through cycle 1 ahead of new requests, without a new entry, looks the group up again and is decided in cycle 3 from the tag as it stands: no swap if the member is now in the fast slot, a swap if the group is free and a slot is free, and another wait otherwise. A deferred swap whose word has been evicted meanwhile is dropped, since a fill would be needed to decide it. Deferred lookups count neither as hits nor as misses.

Swap slots
----------

A slot holds one swap, which is one exchange, or a restore followed by a promote. Line A comes from slow slot ``k`` and line B from the fast slot, and the exchange gives them each other's places.

.. list-table::
   :header-rows: 1

   * - Tag ``t``, member ``m``
     - Exchange
     - Line A, line B, ``k``
     - New tag
   * - ``t = 0``, ``m`` not 0
     - one
     - ``m``, 0, ``m``
     - ``m``
   * - ``t`` not 0, ``m = 0``
     - one
     - 0, ``t``, ``t``
     - 0
   * - ``t`` not 0, ``m`` not 0 or ``t``
     - restore, then promote
     - 0, ``t``, ``t``, then ``m``, 0, ``m``
     - 0, then ``m``

.. list-table::
   :header-rows: 1

   * - Slot state
     - Work
     - Next
   * - ``SLOT_READ``
     - push the slow read of ``k`` (line A) and the fast read (line B), tag ``0x80`` plus the slot
     - both pushed
   * - ``SLOT_DATA``
     - tier data is written into the buffer under the complement of the merge mask
     - both lines complete, to ``SLOT_TAG`` if neither read failed, else to ``SLOT_OUT`` in failed mode
   * - ``SLOT_TAG``
     - tag change and write-through through the remap cache
     - write-through pushed
   * - ``SLOT_OUT``
     - write-out of each line: the push reads the line from the buffer into the command buffer, tag ``0x90`` plus the slot
     - both lines written out
   * - ``SLOT_DONE``
     - wait for the write completions, the write-through completion and the last reader of the buffer
     - promote, or free

A failed exchange writes back only the lines that host writes merged into, each to its old slot with the merge mask as byte mask. A line without merged bytes counts as written out at once. The tag is not changed, no promote follows, and each read waiting on a line gets that line's data, or an error if its read failed.

While the request in cycle 2 has found a slot, the slot neither frees nor turns to its promote. While the request in cycle 3 holds it, the slot also starts no write-out and does not enter failed mode, so the slot state that cycle 3 reads stays as the decision assumes.

The next write-out and the next read on each port are chosen one cycle ahead from the slot state, and the chosen slot and line are registered. A chosen line stays eligible until its command is taken, and no choice is registered in the cycle of a take. The held slot is passed over after the choice, so while cycle 3 holds the chosen slot no write-out starts at all. A slot that is not active takes the fields of the swap offered by cycle 3 in every cycle, and a start only sets it active.

Line buffer ports
~~~~~~~~~~~~~~~~~

The line buffer address is ``{slot, line, beat}``. The write port takes a host merge first, then fast-port swap data, then slow-port swap data, and a merge holds it for both of its beats. The read port serves write-outs before answers to host reads, and each holds it for two cycles. Reads never meet a write of the same row: tier data is written only before a line is complete, reads come only after, and merges wait for older readers and stop at the write-out.

Each line completion is announced once, in the first cycle in which the line is complete, and every entry in ``ENTRY_BUFFER`` for that line moves to ``ENTRY_ANSWER`` with the line's error.

Tier ports
----------

Each port has a command buffer of two entries, which hold a command with both data beats, and the port register behind it. Commands enter from three pushers, one a cycle, with swap commands first, then fill and write-through, then host commands. A write-out enters with its data still to come from the line buffer, one beat in each of the next two cycles. A free entry takes the offered command's fields in every cycle, and a push only sets its control bits. The address of a new command is compared with the entries once for each pusher, and the push then chooses one result. A swap read carries no data and a write-out's data comes later, so the data offered to the buffer is that of a fill or write-through, else that of the host command.

The port register is loaded with the highest class ready in the buffer, and within a class the oldest. A command never passes an older command to the same address in the buffer, so priority only chooses between addresses. When the buffer is empty a pushed command goes straight into the port register, which gives the four-cycle hit latency. The two beats of a write leave in consecutive port register loads. The next command is chosen without the port's ready. The ready enables the port register and is the last gate of the buffer's few control bits. The port register's address, tag, data and mask load whenever the port is free, so they are defined only while ``*_cmd_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Tag
     - Port
     - Command
   * - ``0x00`` to ``TRACKER_DEPTH - 1``
     - both
     - host request of that tracker entry
   * - ``0x80`` plus slot
     - both
     - swap read (line B on the fast port, line A on the slow port)
   * - ``0x90`` plus slot
     - both
     - swap write-out or write-back
   * - ``0xA0`` plus slot
     - fast
     - tag write-through
   * - ``0xC0``
     - fast
     - fill read

Ordering at one tier address follows from three facts. Every command reaches its command buffer in the order in which cycle 3 decided it. Within a buffer no command passes an older one to its address. The tier carries out commands to one address in the order accepted. So a swap read follows every older command to its slot, its write-out follows its read, requests to a written-out line follow the write-out, and a fill follows every older write-through of its metadata line.

Responses
---------

Each tier response channel has a two-entry input buffer behind a registered ready. The head beat is routed by its tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Goes to
   * - below ``0x80``
     - host response port, with the entry's host tag, and zero data on a write or an error
   * - ``0x80`` plus slot
     - line buffer write port, line B from the fast port and line A from the slow port, and line A also to the host port while the read that started the slot waits
   * - ``0x90`` plus slot
     - write completion of the slot
   * - ``0xA0`` plus slot
     - write-through completion of the slot
   * - ``0xC0``
     - fill data

A slot whose read started it passes each beat of line A from the slow port to the host response path in the cycle in which the beat is written into the buffer, so that read is answered as its line arrives. The beat waits in the input buffer until both the response router and the buffer's write port take it.

The host response port is shared by the two tier channels and by answers from the tracker, with a rotating first choice. The tracker chooses the next answer one cycle ahead and offers it from registers. An entry leaves ``ENTRY_ANSWER`` only when it is taken, so the offer stays true, and no offer is made in the cycle after a take. A source keeps the port until its last beat, so the beats of one response are consecutive. An answer takes zero data for an error or a write, or reads its line from the buffer, which it starts only when two places are free in the host queue. The tier's two beats of one response are taken to be consecutive on their channel, and other beats of that channel wait behind them.

Resets and idle
---------------

``rst_n`` is ``mc_rst_n`` through ``u_mc_rst_sync``. ``host_req_ready``, ``host_rsp_valid``, ``fast_cmd_valid``, ``slow_cmd_valid``, ``fast_rsp_ready`` and ``slow_rsp_ready`` are cleared asynchronously by it and drive only their pins. The logic reads a copy of each with a synchronous reset, so that no register whose next value it decides sees the reset between clock edges. Every other control register has a synchronous reset, and registers that only carry data, addresses or tags have none and load without the reset in their enable. The same rule holds in ``clk_fab``: ``ahb_hreadyout`` is cleared asynchronously by ``fab_rst_n`` and drives only its pin, and the bus logic reads a copy. ``make check-reset-cones`` checks the rule on the elaborated RTL for both resets. The macro enables are gated with ``rst_n`` so that no macro sees an unknown enable during reset.

The AHB side sees a reset of the ``clk_mc`` domain only through ``mc_alive``, the register file's state and the raw ``mc_rst_n`` through a two-flop synchronizer. The request flag of the register handshake is cleared while ``mc_alive`` is low, no crossing starts, and an access waiting for its acknowledge ends with ERROR even if the acknowledge arrives in the same cycle. An access can therefore end OKAY up to three ``clk_fab`` edges after ``mc_rst_n`` asserts. The read word on the ``clk_mc`` side is held from its access to the next one, through the reset too, so such a read still returns its register. The crossing's address and data load at the end of the first data-phase cycle with no reset in their enable, and the request rises there only while ``fab_rst_n`` is high, so ``fab_rst_n`` cannot start a crossing in part. The request is cleared by ``fab_rst_n``, and ``request_held``, set an edge after it and kept through that reset, raises it again once the reset ends, so a crossing that had started keeps its request until it is acknowledged. The request can therefore fall, after the ``clk_mc`` side has taken the access, before its acknowledge has been seen on the ``clk_fab`` side. Each crossing carries a turn bit (``cross_turn``), which changes as a crossing ends with its acknowledge seen. The ``clk_mc`` side keeps the turn of the access it last took, and a request with that turn is acknowledged again without being carried out, so a write is taken once. ``mc_rst_n`` clears both.

``engine_idle`` is the registered AND of the idle outputs of every unit: empty request store and response queue, no tracker entry and no request in cycles 2 or 3, no fill, location engine or held row, no active slot or buffer read, empty command buffers and port registers, and empty response buffers with no answer in progress and no beat in the router's register.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Main storage
   * - request store
     - 2 requests x (header and 576 bits of data and mask)
   * - response output
     - 4 beats x 266 bits (the router's beat register, the output register and its queue)
   * - tracker
     - ``TRACKER_DEPTH`` x 57 bits, and two 1-bit match vectors of ``TRACKER_DEPTH``
   * - swap slots
     - 16 x (group, members, flags, the waiting read's entry and two 64-bit merge masks)
   * - command buffers
     - 2 ports x 2 entries x (header and 576 bits)
   * - response input
     - 2 channels x 2 beats x 266 bits
   * - held rows
     - 2 rows of 67 bits, one location row of 128 bits

Synthesis of the RTL at ``TRACKER_DEPTH`` 32 with the project's synthesis script against the func_hi constraints gives 60,575 cells, of which 12,878 are registers (run ``rtl-timing-after`` of the run record on RTL setup timing at placement). After placement the worst setup slack of func_hi at the slow corner, with ideal clocks, is +25.6 ps, and the latest path runs from ``slow_cmd_ready`` to the enable of the slow port register. These figures rest on the macros' typical-only timing views and are estimates.

Verification
------------

The core smoke test (``tests/core/core_smoke_tb.sv``, run by ``tests/core/run_core_smoke.sh``) drives the whole ``offing_rse`` with tier models that take commands at once and answer in random order after random delays, and checks every response against a flat model of memory. Its directed part covers a miss and fill, back-to-back writes and reads of one line, a read that starts a swap followed by reads and writes of both swapping lines, a restore and promote with writes during it, out-of-range and reserved requests, swaps in adjacent groups of one tag word, a failing fill, a failing host read and write, and failing reads of line A and of line B of a swap with merged writes. Later directed cases hold swap reads at the slow tier: cases A to I cover writes that wait to merge (design review rows R41 and R42), and case J takes all 16 swap slots, has a read of a slow line defer its swap, sends one more request after that read's answer, and checks that the swap is carried out once the slots free (the tag in the metadata region and CNT_SWAP). A random mix over 72 to 216 groups then runs with back-pressure on every port, and the test ends by reading back every line and by checking every member of every group used against the tags in the metadata region. A run with one tag bit flipped in the metadata region (``tests/cases/core_smoke_broken_tag.sv``) must fail, and does.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - run script through the simulator hook, seeds 1 to 30, 2,000 random requests each
     - pass, with a hit latency of 4 cycles and 2.00 cycles per line for writes and for reads
   * - 36 runs in Verilator of 8,000 random requests each, over 6 seeds, 4 to 12 cache tags per set, tier latencies of up to 20 to 500 cycles and host ready 10% to 100% of cycles
     - pass
   * - ``TRACKER_DEPTH`` 24 and 48 in Verilator, 6 runs of 6,000 random requests each
     - pass

The line rate figures come from 200 writes and 200 reads of lines in the fast slot with the tier always ready. The test was not run with resets during traffic or with a rate switch, which the top-level testbench covers, and it checks no timing of the swaps beyond their effect on data.

Departures and open points
--------------------------

* A deferred swap whose tag word has been evicted is dropped rather than filled again.
* The broadcast of tag changes into cycles 2 and 3 is not observed by the core smoke test, which passes with the broadcast removed. A group's tag changes only while its swap slot is active, and a request that finds the slot active does not use the tag, so no test has yet shown a case that needs it.
* The two beats of one tier response are taken to be consecutive on their channel.
