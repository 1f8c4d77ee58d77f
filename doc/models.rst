Protocol models
===============

The ordering, swap and remap rules of the engine are model-checked in Murphi
before their RTL settles. Two models are kept in ``model/``. The message model
(``rse_messages.m``) covers host requests, swaps, the tracker rules and the tier
ports with line buffers and read errors. The pipeline model
(``rse_pipeline.m``) covers the lookup pipeline cycle by cycle, with the remap
row, the row hold, the tracker and the swap slots. Both are checked with
Rumur, whose C output is compiled with ``-O2 -mcx16``. ``make model`` builds and
runs them in ``build/model/`` on four pinned threads and fails when either
reports an error or runs past 300 s. ``make model-faults`` runs one copy of a
model for every fault switch described below and fails unless each copy gives
a counterexample. Neither target is part of CI.

Every fault switch is a constant near the top of its model. All of them are
``false`` in the checked design, and setting one to ``true`` brings back one
fault of the unfixed design.

Message model
-------------

Contents
~~~~~~~~

The model holds one congruence group of four members with its tag, the four
line slots of that group in memory, the metadata tag in memory and one cached
copy of it. Host requests are reads and full-line writes. Each read or write
takes a tracker entry and is looked up in order. A miss sends a fill on the
fast port, and a lookup waits until the fill returns. A read of a member in
slow memory starts a swap. When the tag and the member are both non-zero and
differ, the swap is a restore followed by a promote on the same slot, and the
read goes to its slow slot directly.

A request whose line is swapping follows the tracker rules. A read waits for
the line in the buffer, and a write merges into it, until the line closes. A
line closes when the swap sends its write-out, or after a read error its
write-back or none if no host bytes merged. Every request still waiting on the
line is then sent to the slot that this write goes to, behind it. A read of a slow line whose group is swapping defers its swap in its
tracker entry. The deferred swap is decided again from the cached tag once the
group is free.

The tier executes every command at acceptance. Acceptance order therefore
holds for each address, and because the engine may send ready commands in any
order and at any later step, responses to different addresses arrive in any
order. A read on either port, including swap reads and fills, may fail once in
a run. The cached tag word may be evicted once in a run, and only while no swap
is in flight.

Sizes
~~~~~

=====================================  =====================================
Item                                   Size
=====================================  =====================================
Groups                                 1, of four members
Members the host addresses             0, 1 and 2
Tracker entries                        3
Swap slots                             2 (the second is used only by a fault)
Data per line                          1 byte, so the merged mask is one bit
Write versions kept per line           3
Injected read errors per run           1
Evictions of the tag word per run      1
=====================================  =====================================

Three members are the fewest at which a restore and promote can occur, since
it needs a tag t and a read of a member m with t and m non-zero and different.
Three entries are the fewest that hold a read, a write and a second read of
one line at once. With three entries at most two writes to one line are in
flight, so three versions keep every read result distinct from the two that
would be wrong.

Checks
~~~~~~

* Every line carries its member number and a version, counted back from the
  newest accepted write to that member. A read must return its own member's
  line with the version that was newest when the read was accepted, unless
  its response is an error.
* Once idle, every member must be in the slot that the memory tag names, with
  its newest version, and the cached tag, if valid, must equal the memory tag.
  This is the ownership check. A lost write fails it.
* A response that its owner does not expect is an error.
* The host may stop sending at any state. From then on the engine must reach
  idle, or the checker reports a deadlock. Without host requests every rule
  moves the engine towards idle, so no cycle can hide a livelock.

Pipeline model
--------------

Contents
~~~~~~~~

Groups 0 and 1 share tag word 0, and a third group stands for tag word 1,
whose requests are reads that hit in the fast slot and carry no data. Each of
the two data groups has members 0 and 1, so its fast slot and slow slot 1 hold
them. The remap cache is one set of two ways with an LRU bit. One row holds the
ways' valid bits, word numbers and tag words. A miss holds cycles 1 and 2
until its fill is installed in the least recently used way that is not pinned.

One step of the model is one ``clk_mc`` cycle, in which the host may present a
request and each tier port may return its oldest response. The stages follow
the plan's pipeline table:

=====  =====================================================================
Cycle  Work in the model
=====  =====================================================================
0      handshake, at most one request every two cycles
1      tracker match against active swaps and allocation
2      row read, way compare and tag select, miss and fill
3      location resolved, swap start, match of the new swap against the
       entries in cycles 1 and 2 (rule (a))
4      command issue, one command a port a cycle, in the plan's priority
=====  =====================================================================

Each swap slot serves one group. Its reads wait while any host command to
its group is resolved but not yet accepted. Its tag change is written into the
row when both reads have returned, and the write-through follows on the fast
port. Buffered reads and merges are done in every cycle, oldest entry first,
and a line closes when its write-out is sent.

Sizes
~~~~~

=====================================  ==============  ==================
Item                                   Main run        Hold run
=====================================  ==============  ==================
Tag words, ways, sets                  2, 2, 1         2, 2, 1
Data groups, members each              2, 2            2, 2
Tracker entries                        3               2
Swap slots                             2               2
Tier response latency (cycles)         1               1 or 2
Write versions kept per line           3               3
=====================================  ==============  ==================

The hold run lets each port hold its oldest response for one cycle. It is
limited to two tracker entries. With three it had explored 25 million states
in 337 s, before its liveness check had started, and was stopped. R1 and
case 1 need only two requests in flight.

Checks
~~~~~~

The data, ownership and unexpected-response checks are those of the message
model, for both data groups. Progress is checked as a Rumur liveness property:
from every state the engine can reach idle. Because the host may stop in any
cycle, this fails for any state from which the tracker or a swap cannot drain.
The switch ``SLOW_TIER_HANGS`` stops the slow tier from answering and is kept
only to see this check fail.

Results
-------

The figures below are from ``make model`` on four threads.

=====================  ==============  ===============  ========  ==========
Run                    States          Rules fired      Time (s)  Result
=====================  ==============  ===============  ========  ==========
Message model          34,009,547      132,321,061      175       no error
Pipeline, main run     163,985         423,626          7         no error
Pipeline, hold run     1,635,514       5,587,745        85        no error
=====================  ==============  ===============  ========  ==========

Most of the time of the pipeline runs goes to the liveness check, which Rumur
does on one thread after the search.

Both models were cut down to fit the limit of five minutes a run. The first
message model had a command queue for each tier address and a separate
response channel, and it had explored 184 million states when it was stopped
after 15 minutes. It now executes commands at acceptance, does allocation and
lookup in one step when no lookup waits, writes the tag through at the tag
change and keeps versions relative to the newest write. The first pipeline
model let any pending response return in any cycle, and it had not finished
after five minutes even with two tracker entries. Its responses now return in
acceptance order per port, after one cycle or, in the hold run, two.

Faults found
------------

Each counterexample below is the shortest that Rumur found with its switch set,
followed by a sequence that a testbench can drive. Member numbers are within
one group whose tag is 0 at the start, so member 0 is in the fast slot and
member m in slow slot m. Requests in a sequence are two cycles apart unless
stated.

R1, row write from a stale copy (pipeline, ``ROW_WRITE_FROM_STALE_COPY``)
   A read of member 1 in group 0 starts a swap. Two cycles later a read of
   member 1 in group 1, which shares the tag word, starts a second swap. The
   first swap writes tag 1 for group 0. The second writes the row that it read
   in its cycle 2, with group 0's tag still 0, and the write-through copies it
   to memory. At idle group 0's lines are exchanged while its tag in memory is
   0. The idle ownership check fails.

   Testbench: read member 1 of groups 32w and 32w+1, two cycles apart. After
   both swaps have completed, read members 0 and 1 of both groups and check
   the tag word in the fast tier's memory. Each read must return its own
   line, and both tags in the word must be 1.

Case 1, a swap and a request in the same cycle miss each other (pipeline, ``SWAP_MISSES_SAME_CYCLE``)
   A read of member 1 starts its swap in cycle 3. The next request, a read of
   member 1 presented two cycles after the first, is allocated in that same
   cycle. Neither sees the other, so the second read resolves with tag 0 and
   is sent to slow slot 1 after the write-out has put member 0 there. It
   returns member 0's line. With a write in the second place, the write lands
   in slow slot 1 after the swap has read it and is lost. Rule (a) removes
   the fault.

   Testbench: read member 1, then two cycles later write member 1, then read
   members 1 and 0. A second run repeats this with a read in the second place.

R2, a swap read overtakes an older write (message, ``SWAP_READ_PASSES_OLDER``)
   A write to member 1 is resolved to slow slot 1 but not yet accepted. A read
   of member 1 starts a swap, whose read of slow slot 1 is accepted first. The
   buffer gets the line without the write, and the read, which is younger than
   the write, returns the old data.

   Testbench: hold ``slow_cmd_ready`` low, write member 1, read member 1,
   release the port. The read must return the written data. The plan review's
   form of the fault uses the fast port: with ``fast_cmd_ready`` low, write
   member 0, then read member 1.

R3, a write merges past an older waiting read (message, ``WRITE_MERGES_PAST_READ``)
   A read of member 1 starts a swap and waits for line A. A write to member 1
   merges at once, and the read returns the write's data although it is older.

   Testbench: read member 1, write member 1, and hold the slow response to the
   swap read until the write has been accepted. The read must return the old
   data.

R4, a second swap in a swapping group (message, ``SECOND_SWAP_IN_GROUP``)
   A read of member 1 starts a swap, a write to member 1 waits on its buffer
   line, and a second read of member 1 starts another swap on the free slot.
   The second swap reads slow slot 1 before the first has written it, and the
   second read returns data without the write.

   Testbench: read member 1, write member 1, read member 1, with the slow
   response to the first swap read held until all three are accepted. The
   second read must return the written data. The plan review's form, reads of
   members 1, 2 and 3, is also to be run.

Case 2, a swap read error discards merged writes (message, ``SWAP_ERROR_DROPS_WRITES``)
   A read of member 1 starts a swap with member 0 as line B. A write to member
   0 merges into line B and a read of member 0 waits. The read of line A
   returns, and the read of line B returns an error. The swap ends without
   writes, the waiting read goes to the fast slot and returns the line without
   the write, and the write is lost. Rule (b) removes the fault.

   Testbench: read member 1, write member 0, read member 0, with an error on
   the fast response to the swap read. The read of member 0 must return an
   error or the written data, and a later read of member 0 must return the
   written data. The read of member 1 must not get an error.

Case 3, a read overtakes a write waiting to merge (message, ``READ_PASSES_WAITING_WRITE``)
   A read of member 1 starts a swap with member 0 as line B. A write to member
   0 has not merged yet, and a younger read of member 0 is answered from line
   B when its data arrives, without the write. In the design a write waits
   when an older read of its line waits, so the testbench needs that read.
   Rule (c) removes the fault.

   Testbench: read member 1, read member 0, write member 0, read member 0,
   with the fast response to the swap read held until all four are accepted.
   The first read of member 0 must return the old data and the second the
   written data.

M1, writes to one buffer line merge out of order (message, ``WRITES_MERGE_OUT_OF_ORDER``)
   The plan lets a waiting write merge once the older read has its data, but
   does not order two waiting writes. A read of member 1 starts a swap, two
   writes to member 0 wait, and the younger merges first. A later read of
   member 0 returns the older write's data. Writes to one line now merge in
   age order.

   Testbench: read member 1, read member 0, write member 0 twice with
   different data, read member 0, with the fast response to the swap read
   held until all five are accepted. The last read must return the second
   write's data.

M2, a deferred swap waits for its tag word (message, ``DEFERRED_SWAP_WAITS_FOR_WORD``)
   This switch shows the deadlock check failing. A read of member 1 starts a
   swap and a second read of member 1 defers its own swap. The host stops,
   the swap ends and the tag word is evicted. A deferred swap that waits for
   its word holds its tracker entry forever, because no lookup will fetch the
   word again. A deferred swap is therefore dropped when its word has been
   evicted, since it only moves a line and answers no request.

   Testbench: read member 1 twice, then evict the word with misses to other
   words of its set, then stop. The engine must drain, which a rate-switch
   request observes.

Case 4, a register write that survives ``mc_rst_n``
   This case is not modelled. Neither model has the ``clk_fab`` side, the
   register crossing or a reset, and adding them to the pipeline model would
   add a second clock and an asynchronous event to every state. The rule that
   ``mc_rst_n`` also clears the pending register request, and that the
   register file stays in reset until it sees that request low, is covered by
   the reset tests of the testbench only.

   Testbench: start an AHB write to a configuration register and assert
   ``mc_rst_n`` in each cycle of its crossing. After the reset the register
   must hold its reset value, and an AHB write in the first cycle after the
   reset ends must take effect.

Decisions made to write the models
----------------------------------

These rules are not stated in the plan or the swap rules (a) to (c), or are
stated less exactly. The models assume them, and the interface specification
must state them.

* Writes that wait on one buffer line merge in age order (M1).
* Host commands to one line are sent to the tier in age order. Without this,
  a write waiting for a swap's write-out and a younger write to the same line,
  looked up after the swap ended, could reach the new slot in either order.
* A swap that ends with a read error closes each line either with a masked
  write-back of its merged bytes or, if nothing merged, with no write. Requests
  still waiting on the line are then sent to its old slot behind that
  write-back. A read waiting on a line whose read failed gets an error, even
  when host bytes merged into that line.
* The promote of a restore and promote starts after the restore's two writes
  and its tag write-through have completed. If the restore fails, the promote
  is dropped.
* A deferred swap is dropped if its tag word has been evicted by the time its
  group is free (M2).
* A swap read waits until every host command already resolved to either of
  the swap's two slots has been accepted, not only commands to its own slot.
* A request that matched a swap in cycle 1, and whose swap ends before the
  request reaches cycle 3, resolves from the tag it read in cycle 2. The
  pipeline model first reported this case as an unexpected state. In the
  model a swap ends at least two cycles after its tag change, because its
  write-through goes out after the write-out, so that tag is already the new
  one, and no check fails with this rule. The RTL must keep the same spacing
  or resolve such a request from the row as it stands in cycle 3.

Abstractions and what the models leave out
------------------------------------------

* Lines are one byte, and a host write replaces it. Byte masks, partial writes
  and the two beats of a write are left out, so "merged both beats" in rule
  (c) is one merge step.
* The message model's tier executes a command at acceptance and the engine
  takes the response at once. Responses to one address therefore return in
  acceptance order there, which the engine never depends on. The pipeline
  model returns responses in acceptance order per port, after one cycle, or two
  in the hold run.
* The message model writes the tag through at the tag change, in the same step.
  The pipeline model has the write-through as a separate fast command.
* The pipeline model keeps one copy of the remap row, the newest, which is what
  the row hold gives every lookup and row write. The SRAM write slots and the
  LRU write are therefore not modelled, and the LRU bit is updated at the
  lookup.
* The pipeline model has no read errors, no restore and promote and no
  deferred swaps. A read that finds its group swapping is sent to its slot and
  starts no swap. These are covered by the message model.
* Write errors on the tier, addresses with any of bits 39 to 30 set, reserved
  groups, the response channel's back-pressure, resets and the rate switch are
  not modelled.
* Both models assume a host that takes every response at once.
