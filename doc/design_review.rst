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
     - The rate holds for remap hits that start no swap with a tier round trip of at most 2 x TRACKER_DEPTH - 6 cycles. Swapping reads put five beats on the fast command port and run at about one line every six cycles.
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
     - The AHB side clears its pending request once ``mc_alive`` has fallen, and the register file stays in reset until it sees the request low.
     - bench ``resets``, register unit test
   * - R19
     - The plan's clock budget (80 ps for the gates, 200 ps for four buffer levels, 55 ps for a leaf gate and 25 ps of wire) adds up to 360 ps, over the 350 ps limit, on a gated leaf.
     - minor
     - A leaf clock gate takes the place of the last buffer level, so a gated leaf counts about 310 ps and an ungated one about 305 ps.
     - clock report script

Review after the first full pass
--------------------------------

The first full pass ended in a routed layout and a whole sign-off run, in a die far larger than the plan's outline. Two readings followed, both by reading alone: one of the repository at commit ``23b4a45`` against the requirements (F1 to F6), and one of the plan's revision, "Revision after the first full pass" in the plan, against the requirements (R20 to R25). F7 came later, from the way the rate switch was measured. Rows whose fix is still open say so and name the run that holds the best figure.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A least core height of 140 um sets the die, not the design: 711.45 x 142.29 um at 13.8% starting utilization against the specification's 52%. The routed picture shows the west third of the core empty.
     - serious
     - No fixed least core height. The least height is the smallest that routes: 125 um for the clock-gated netlist in release 1.0 (635.85 x 127.17 um, 16.0% at the start), and the upright SRAM floor of 88 um in release 1.1 once the scan chains run in columns (450.90 x 90.18 um, 32.1% at the start). Open: the 52% outline, since the turned SRAMs' pins cannot be reached.
     - placed trials ``place-gated-94`` to ``place-gated-130`` and ``place-chains-94`` to ``place-floor-88``, ``sram-turned-2`` and the floorplan check
   * - F2
     - Synthesis excludes every clock gate cell, so each enabled register bit is a flop, an inverter and an AO32 (47,000 of the 80,253 cells of the first synthesis). The plan called for clock gates on the wide banks. The cost is size (61,047 cells against about 50,000), area, power (69.3 mW) and enable nets of hundreds of loads that tie the datapath to the control logic in placement.
     - serious
     - The banks whose enable comes from a register take their clock through ``rse_icg`` with ``scan_en`` as test enable, one gate to a byte column of a beat (418 gates). Synthesis gives 48,387 cells.
     - bench, equivalence of the synthesized and placed netlists, coverage and mutants
   * - F3
     - TRACKER_DEPTH stayed at 32 because the equivalence proof at 24 was undecided. An undecided proof is a failing check to mend at its cause, the unused entry index codes.
     - minor
     - ``TRACKER_DEPTH`` is 24. Every read by entry index is zero at the eight unused codes, no allocation can produce one, and a write to one changes nothing.
     - equivalence of the synthesized netlist (equivalent in 23 s), bench at 24 entries
   * - F4
     - The four line-buffer register files stand together in the centre, so every 256-bit flow through them converges on one spot of a strip whose horizontal tracks are its scarce resource.
     - minor
     - Not changed. One line buffer to each 64-bit quarter under that quarter's pins put 4,441 nets across the busiest line and overflowed 30,384 in global routing, against 4,266 and 5,771 for the two pairs, so the pairs stay under the mean of their lanes' pins.
     - placed trial ``place-linebuf-quarters-125``
   * - F5
     - In ``scan_shift`` 22,190 of 82,992 endpoints are excepted, and all three failing classes of ``signoff-cb92831`` (port hold in shift, an exception that matches no path, scan output slew) come from how shift is constrained and repaired.
     - serious
     - Shift now times every port and register for setup and hold. The only exception inside the shift clocks left is the hold of clk_mc scan flops' D pins from the clk_fab tree's registers, with the scan shift simulation as its proof. The ECO stage repairs shift first, with ``scan_en`` free so that its tree and the gated banks are seen, and with the nets that are tight in ``func_hi`` held.
     - sign-off's constrained, exceptions and electrical checks, and ``make check-scan-shift``
   * - F6
     - The mutant on the tracker's slot reference (``rse_tracker``, bit 3 of ``slot_referenced`` stuck at 0) is reachable and survives.
     - minor
     - A directed case of the ``hazards`` run holds a read of a swapping line waiting in each tracker entry in turn while the other three slots stay busy, so that a slot freed early is taken by a new swap.
     - sign-off's mutant check (28 of 30 caught, the mutant among them)
   * - F7
     - The rate switch is required under sustained traffic, but no run measures it there. The bench's ``rate`` run gives a bound of 30.1 cycles of ``clk_mc_lo`` that runs from the last port transfer to the end of the STATUS read that shows the new source, so it includes a register read, and the 5.55 cycles and the 588 ps phases come from the mux simulated alone.
     - serious
     - A monitor beside the bench measures every switch of the ``rate`` run, from the ``clk_mc`` edge at which ``u_rate`` ends the drain to the first edge of the new source at the mux output and to the mux's report of it, and every high and low time of ``clk_mc``. The script fails on a switch over 16 cycles of ``clk_mc_lo``, a phase under 588 ps, both source gates open at once, no switch in either direction, or a failing bench run. Open: on the routed netlist the high phases from ``clk_mc_hi`` are 584 ps at SS and FF in steady operation, and at SS ``fast_cmd_valid`` and ``fast_rsp_ready`` fall 1.39 ns after ``mc_rst_n`` asserts, later than the bench checks them.
     - ``make check-rate-switch`` on the RTL and on the routed netlist without delays and with SS and FF delays, ``make check-rate-switch-bad`` (run record ``rate_switch``)
   * - R20
     - A gate at leaf depth breaks the 350 ps insertion limit. A command-buffer beat is 288 flops, 129 fF of clock pins against at most 92 fF for the largest SLVT gate, so a leaf gate needs two buffer levels behind it, about 460 ps at SS.
     - serious
     - Gates stand near the root of their branch or one to a byte column of a beat, and gated and ungated branches are budgeted apart.
     - ``make check-clocks`` on the clock tree of the placed trial: 302.7 to 341.1 ps and 38.4 ps of skew at SS (run ``cts-gated-two-pass``), and sign-off's clock checks
   * - R21
     - A gate's enable is checked about 200 ps before the flops' edge, so ``slow_cmd_ready`` into a gated slow port register would miss by about 90 ps.
     - serious
     - Banks enabled by a port's ready or by the cycle-3 decision keep plain load enables. Gates serve only banks whose enable comes early.
     - setup slack at each gate's enable pin on the synthesized netlist (+305.6 ps at the least, the swap merge masks, about +105 ps after the gate's earlier clock), then sign-off slack
   * - R22
     - Interleaved south lanes would put 544 data pins of each port over the other controller, up to 350 um away, about 210 ps of a 530 ps budget.
     - serious
     - The fast lanes keep the west half of the south edge and the slow lanes the east half. The halves fit the block's tracks (about 4,300 usable in a 94 um core against 550 to 1,100 data crossings).
     - the crossing count of each placed trial (``runs/runs.csv``)
   * - R23
     - The upright outline was understated. A 94 um core needs a 482 x 96 um die, not 450 x 90.
     - minor
     - Figures corrected. The floorplan derives the least core height from the SRAM height, the north strip and the halo.
     - the floorplan check, and the outline line of the floorplan log (481.95 x 96.39 um for a 94.23 um core)
   * - R24
     - The fill word and the write-through tag word, 64 bits each, run the length of the block and cross every slice.
     - minor
     - Counted in the crossing count.
     - the crossing count of each placed trial
   * - R25
     - The macros' flat 50 ps hold against 42 to 56 ps of clock-to-output leaves about 980 macro input pins short at FF before skew.
     - minor
     - About 1,000 hold cells are budgeted, as an estimate that rests on the macros' typical-only views.
     - sign-off hold at FF

Review of the area recovery plan
--------------------------------

The plan's revision for area recovery, "Revision for area recovery (after release 1.0)" in the plan, was read against the requirements and the records of release 1.0 (R26 to R31). The diagnosis that its first step asks for then found the largest cause elsewhere, in the order of the scan chains, and the rows below name where each finding is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The track budget came from the raw pitches (64 tracks per um). A 115 um core with 5,120 crossings overflowed 184,572 and a 120 um core with 4,453 overflowed 19,067, so the least core that routed carried about 34 nets per um, and the grid's M2 to M5 pads take about a third of M4.
     - serious
     - Capacity is taken from the runs, about 3 um of core per 100 nets.
     - the track budget of ``runs/cut_diagnosis.rst`` (35 usable tracks per um once the tracks that the pads interrupt are counted lost) and the trials' global routes in ``runs/area_recovery.rst``
   * - R27
     - The levers could not reach a 94 um core: the pin order forces at most about 1,000 nets, the straps free about 180 tracks at most, and the largest unit pair measured was about 640 nets.
     - serious
     - Each lever is estimated from the diagnosis before it is made, and the floor stays the upright SRAM height.
     - ``runs/cut_diagnosis.rst``: scan links, not the unit interfaces, were the largest lever (1,078 of 4,266 nets at 125 um), and the chains in columns brought the busiest line to 1,909 nets at the 88 um floor
   * - R28
     - No recorded global route had zero overflow, including layouts that routed clean, so a zero-overflow gate either always failed or let any outline through.
     - serious
     - Trials are judged against the 125 um reference by layer, detailed routing is the gate, and area recovery counts only at a die at least 10% smaller.
     - the trials and the detailed route of the 88 um core in ``runs/area_recovery.rst`` (0 violations)
   * - R29
     - Interleaved lanes came back with a count-only rule, which would put the farthest pins 156 to 342 um from their controller, 95 to 205 ps of the port budgets.
     - serious
     - The pin order of R22 stays, and interleaving is not a lever.
     - ``make pin-order`` and the budgets in the integration notes
   * - R30
     - The grid lever had no IR drop room shown: release 1.0 leaves 0.27 points at 125 um, and a smaller core feeds the same power through fewer stacks.
     - serious
     - The straps give up tracks only after IR drop is run at the smaller core with every strap in place.
     - sign-off IR drop of the 88 um core with every strap in place; no strap was removed
   * - R31
     - The upright floor was overstated. No pin lies over the SRAM row, so the 8 um north strip is not needed above it.
     - minor
     - The SRAMs stand a halo below the north edge, and the floor is an 88 um core in a 450.90 x 90.18 um die.
     - ``make check-floorplan`` at the floor (run ``place-floor-88``), and the pending row of the die area

Review of the DDR5-7200 revision
--------------------------------

The plan's revision for the DDR5-7200 speed grade, "Revision for the DDR5-7200 speed grade (after release 1.2)" in the plan, was read against the requirements and the records of release 1.2 (R32 to R35).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - The IR drop estimate scaled only the logic with the clock, while the SRAMs' clock-pin energy scales too, so the workload draws about 64 mW at 900 MHz and VDD reaches about 3.0%. A denser M8 and M9 mesh would change the supply pins, and a placed trial reads low.
     - serious
     - The margin is found below M8, where the drop peaks: the four register files get M5 straps of their own, ten across each macro, with stacks of their own to the M8 mesh. IR drop is judged after the clock tree and repair, with the workload at 1,111 ps.
     - sign-off's power and IR checks: 2.96% on VDD and 2.87% on VSS on the first routed layout at 900 MHz, peaking at the register files (run ``signoff-t1``); 4.69% and 5.30% with the register files' straps but no stacks (``signoff-trial-4930d73``); 1.72% on both with the stacks (``signoff-t4``), and the release run in ``runs/signoff_eighth.rst``
   * - R33
     - Half of 1,111.1 ps is below the simulator's 1 ps step, and the combining cell's rise-fall difference takes about 4 ps off every high phase, so a floor of half the period admits no distortion.
     - minor
     - The floor is 555 ps at a simulated 1.110 ns. The combining stage is an inverting pair balanced from the Liberty tables, judged with SS and FF delays at both grades.
     - ``make check-rate-switch`` at 1.176 ns with 588 ps and 1.110 ns with 555 ps, on the RTL and on the final netlist without delays and with SS and FF delays (``runs/rate_switch_2_0.rst``)
   * - R34
     - A stage after tracker allocation holds every entry a cycle longer and shrinks the round trip over which 24 entries keep one line every two cycles.
     - minor
     - No stage is added: the counters' increment was the only short path at 900 MHz, and it was fixed inside its cycle. The hit latency stays 4 cycles and the window 2 x TRACKER_DEPTH - 6 = 42 cycles of tier round trip, stated in the specification in ns at both grades (46.7 ns at 900 MHz).
     - bench ``workload`` (hit latency 4, 2.00 cycles per line with tier latencies of 20 to 28 cycles); the work list in ``runs/worklist_7200.rst``. No run at a tier latency at the window's edge was made, since no stage changed the window
   * - R35
     - A registered full indication counts every event a cycle late, and a carry registered at bit 15 makes a read in the cycle after 0x0000FFFF return 0. The locked bench reads counters at rest and below a few hundred counts, so it sees neither.
     - serious
     - Every counter is one ``rse_counter`` with a parallel-prefix carry over the value alone, its event and clear entering in the last two levels, and no registered indication.
     - ``make check-counters`` (clears in an event's cycle and reads at every carry of each counter, failing on ``tests/cases/counters_*.patch``)

The plan's revision for power recovery, "Revision for power recovery (after release 2.0)" in the plan, was read against the requirements, the records and RTL of release 2.0 and the kit's views (R36 to R38). The clock-pin arithmetic holds (1.345 pJ a transition, 2.42 mW a pin at 900 MHz, 26.6 mW on eleven pins).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A hold exception on the shift-mode port paths would be false for capture: with ``test_mode`` at 1 the mux passes ``scan_clk``, and the first edge after ``scan_en`` falls samples D. A tier response into a gated response buffer is about 21 ps short at FF without its buffers.
     - serious
     - No new exception, and release 2.0's exception from the ``clk_fab`` tree stays. The hold is taken at its cause: the scan clock's entry is laid with SLVT repeaters and held, and each host and tier data input into gated banks gets one delay cell after its port buffer.
     - the hold trace of release 2.0's layout (run ``trace-2.0``: 2,826 of 2,835 flop-to-flop buffers on port paths into gated banks, binding in ``scan_shift`` at FF); sign-off's hold in ``scan_shift`` at FF in the release run; the run record on the power recovery
   * - R37
     - A macro gate on ``test_mode`` would be padded against another clock view than the bank gates, and would run the macro clocks through the bench's test-mode register accesses.
     - minor
     - The macro gates take ``scan_en`` as their test enable, as the bank gates do.
     - the flop-to-macro hold class of the release layout, and sign-off's hold in every mode
   * - R38
     - The hold lever was sized on the first 2.0 layout, whose flop-to-flop class was 2,478 buffers. The release layout has 2,835, and its 357 more were never traced. The kit's own SRAM model gives X on an edge with the enable low.
     - minor
     - The release layout is traced by class and group before any hold figure is quoted. The claim that a stopped macro clock changes no read rests on the project's macro models, which hold the read data, and on every macro output being read only in the cycle after its access.
     - the first report (run ``trace-2.0``: the 357 lie in the port group, which grew from 2,455 to 2,826); the locked bench on the RTL and both netlists

Faults found in the RTL of release 2.1 (R39 to R41).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - A register access whose acknowledge is on its way back when ``mc_rst_n`` asserts ends OKAY up to three ``clk_fab`` cycles later, and a read among them returns 0, since the read word is cleared by the reset.
     - serious
     - In the wait for the acknowledge a fallen ``mc_alive`` wins, and the read word is held through the reset. The window of three edges is what the two-flop synchronizer allows, and the specification states it.
     - register unit test (``mc_rst_n`` at five phases of every cycle of four accesses, failing on ``tests/cases/regs_acknowledge_before_reset.patch``)
   * - R40
     - A reset's assertion decides the next value of flops that it does not clear: ``fab_rst_n`` in the start of a register crossing (its request, address and data), the asynchronously cleared request in the bus state, and in ``clk_mc`` the asynchronously cleared port flops and ``rst_n`` in the enables of data registers. Sign-off's crossing check does not judge reset-domain crossings and passed all of them.
     - serious
     - The crossing's address and data load without a reset in their enable, its request is cleared by ``fab_rst_n`` and raised again from ``request_held`` after it, and the request is cleared from ``mc_alive``. Each asynchronously cleared port flop drives only its pin, and the logic reads a synchronously reset copy.
     - ``make check-reset-cones`` on the elaborated RTL, failing on ``tests/cases/regs_crossing_starts_on_reset.patch``; bench ``resets``
   * - R41
     - A write to a swapping line that waits for an older read holds cycle 3, and with it every later request, until that read's tier data returns.
     - serious
     - The write waits with its data in a waiting-write place beside the pipeline (see R42 for the number of places).
     - core smoke test cases with a swap read held for 600 cycles (lines A and B, and the five requests of M1 followed by ten unrelated reads)
   * - R42
     - With two waiting-write places, a third write that must wait holds cycle 3 and every later request until a place frees, a slow-tier round trip. Three reads of slow lines, each followed by a write of its line, are enough.
     - serious
     - Writes of one line with no read of it between them share a place, and there are ``TRACKER_DEPTH`` / 2 + 2 (14) places, more than a 24-entry tracker can keep taken while a write waits for one.
     - core smoke test cases D to H (three writes of one line, one write on each of three lines, twelve writes of one line, and alternating reads and writes of one and of five held lines, each with ten unrelated reads), failing on ``tests/cases/tracker_two_waiting_places.patch``; the test fails if every place is ever taken
   * - R43
     - A register write whose request ``fab_rst_n`` clears in the first cycle of its crossing, after the ``clk_mc`` side took it, is taken a second time after the reset whenever its acknowledge rose and fell between two ``clk_fab`` edges, which happens at 900 and 850 MHz. A counter write then clears its counter twice.
     - serious
     - Each crossing carries a turn bit that changes as a crossing ends. The ``clk_mc`` side acknowledges a request whose turn it has already taken without carrying it out.
     - register unit test (``fab_rst_n`` at eight phases of the first data-phase cycle and of the three cycles after the crossing begins, at 900, 850 and 600 MHz, counting the register file's accesses), failing on ``tests/cases/regs_repeated_request_taken.patch``
