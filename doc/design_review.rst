Design review
=============

The plan was reviewed twice against the requirements before the RTL was written, by reading alone: once from the sides of ordinary operation, of limits, errors and mode changes, and of the area, pin, timing, clock and power budgets, and once more on the ordering and reset rules. Each row gives a failing case that was shown on the plan, the fix that is now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument (see the testbench section of the README).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The remap SRAMs have no write mask. Groups g and g+1 share a tag word. A lookup of g+1 reads the row before g's tag update is written, and its own later row write puts g's old tag back, in the cache and by write-through in memory.
     - serious
     - ``rse_remap`` holds every row with a pending write by macro and set. Lookups and row writes use the newest copy.
     - bench ``ordering`` (back-to-back swaps in adjacent groups of one word), pipeline model
   * - R2
     - A swap's fast read overtakes an older host write to member 0 that waits at a busy fast port, so the write lands over the promoted line.
     - serious
     - Swap reads wait until every older command to their two slots has been accepted. A swap's write to a slot waits for its own read of that slot.
     - bench ``ordering`` and ``backpressure``, message model
   * - R3
     - Read R1 starts a swap, read R2 of the same line waits, write W merges at once, and R2 returns W's bytes although it is older than W.
     - serious
     - A write to a swapping line waits while an older read of that line waits, and merges once that read has its data.
     - bench ``ordering``, message model
   * - R4
     - A second swap starts on a group that is already swapping and crosses the two lines.
     - serious
     - One swap per group. A later read is answered from its current slot, and its swap waits and is decided again.
     - bench ``ordering`` (reads of three members of one group two cycles apart), message model
   * - R5
     - The line rate was claimed for reads that start swaps and for any tier latency.
     - serious
     - The rate holds for remap hits that start no swap with a tier round trip of at most 2 x TRACKER_DEPTH cycles. Swapping reads run at one line every four cycles.
     - bench ``workload`` FIGURE lines with the tier latencies printed beside them
   * - R6
     - The engine resumed on the new clock while a channel controller could still be on the old one, and came back on the high bin after ``mc_rst_n`` while the controllers stayed low.
     - serious
     - Drain, switch, report, then keep every port idle until a RESUME write that follows the controllers' switch. ``mc_rst_n`` returns the controllers to the high bin too.
     - bench ``rate`` and ``resets`` (``mc_rst_n`` in the low bin)
   * - R7
     - A tag written before the slow read returns points at a fast slot that never got the line. Misses can evict the group's word during a restore and promote. A write-through still pending when the slot frees is lost at reset.
     - serious
     - The tag changes only after both reads return without error. The word's way is pinned until the last tag write completes, and the slot frees only after that completion.
     - bench ``errors`` (both swap reads, fill), ``misses`` (eviction pressure), ``resets`` (reset during a swap)
   * - R8
     - A synchronous reset left ``host_req_ready`` high for one edge, cut read responses after one beat, and let a register crossing write mixed bits. Random valid bits could hit after power-on.
     - serious
     - Valid and ready outputs fall as reset asserts. A started crossing holds its data through ``fab_rst_n``. Every set is invalidated after ``mc_rst_n`` and the engine stays disabled until configured.
     - bench ``resets``, gate-level runs from random starts
   * - R9
     - Fast memory is exactly the slot range, so the metadata region overlays 2^20 fast slots, and a host write there would rewrite 256 groups' tags.
     - serious
     - The groups whose fast slot lies in the region are reserved and get error responses.
     - bench ``errors``
   * - R10
     - Source gate, combining gate, test mux, four tree levels and a leaf gate sum to about 530 ps at SS in RVT, against the 350 ps insertion limit.
     - serious
     - Every clock-path cell is SLVT, the test mux is folded into the combining gate, and the trunk is rooted near the middle of the sinks.
     - clock report script after the tree and at sign-off
   * - R11
     - A queue register made the tier command valid five cycles after the handshake.
     - minor
     - The port register is loaded in cycle 3 when the queue is empty.
     - bench ``workload`` FIGURE hit_latency_cycles
   * - R12
     - The fallback outline with upright remap SRAMs was understated.
     - minor
     - A core 92 to 96 um tall, about 460 x 92 um at 29% utilization. Pin access to the quarter-turned SRAMs is proven by a detailed route of the first trial placement.
     - run record of that route: turned, 1,672 violations on M4 (run ``trial-turned-52``); upright, none (run ``trial-upright``), so the SRAMs stand upright
   * - R13
     - Half of 1.17647 ns is 588.24 ps, but the simulated 1.176 ns clock has 588 ps phases.
     - minor
     - The threshold is 588 ps, and every high and low time at the mux output is checked.
     - clock mux simulation script
   * - R14
     - The cell limit of the sign-off limits is twice the planned size.
     - minor
     - No change. It is a ceiling, and the outline is held by the floorplan check of utilization.
     - floorplan check
   * - R15
     - Tag 0. A read of member 2 is accepted in cycle 0 and a write to member 0 in cycle 2. In cycle 3 the swap starts and the write is allocated, and neither is in the table that the other searches. The write goes to the fast slot after the swap's read of it and is lost.
     - serious
     - In the cycle in which a swap starts, its two lines are also compared with the request being allocated, and the swapping-line rules apply to that request.
     - bench ``ordering`` case 1, pipeline model
   * - R16
     - A swap that ends on a read error drops host writes already merged into its buffer. In the other order the triggering read, already answered, would get a second response, and other waiting reads had none.
     - serious
     - Before it ends, the swap writes each line's merged bytes, masked, to that line's old slot. Each waiting read is answered once with its own line's data or error.
     - bench ``ordering`` case 2 and ``errors``, message model
   * - R17
     - Read R1, write W1 and read R2 of one slow line. R2 is answered from the buffer as soon as line A arrives, before W1 has merged, and returns data from before W1.
     - serious
     - A read of a swapping line also waits until every older write to that line has merged both beats, or has been issued to the new location ahead of it.
     - bench ``ordering`` case 3, message model
   * - R18
     - A register write whose crossing started survives ``mc_rst_n`` (its request is held through ``fab_rst_n``) and is carried out after the reset, although the access ended with an error. A random request flop at power-up can do the same.
     - serious
     - ``mc_rst_n`` also clears the AHB side's pending request as it asserts, through its own synchronizer in ``clk_fab`` (``u_mc_fab_rst_sync``, added when sign-off's crossing check found the raw reset on a ``clk_fab`` flop), and the register file stays in reset until it sees the request low.
     - bench ``resets``, register unit test
   * - R19
     - The plan's clock budget (80 ps for the gates, 200 ps for four buffer levels, 55 ps for a leaf gate and 25 ps of wire) adds up to 360 ps, over the 350 ps limit, on a gated leaf.
     - minor
     - A leaf clock gate takes the place of the last buffer level, so a gated leaf counts about 310 ps and an ungated one about 305 ps.
     - clock report script
