Surviving mutants of release 1.1
================================

Sign-off's mutant check of release 1.1 catches 28 of 30 mutants. The two survivors were each put to
the equivalence checker, first in their own unit and then in the block, and the bench was given a
case for the one that the ports can show. The mutants stand in ``tests/cases/`` as patches against
``rtl/``, and ``tools/mutant_proofs.mk`` runs the proofs (make targets ``mutant-proofs`` and
``mutant-proof-*``). The new bench case is part of ``eco/tb_mutants.patch``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Ports
     - Outcome
   * - 11
     - ``rtl/rse_rate.sv`` line 37, ``rate_write`` inverted as the load condition of ``target_lo``
     - ``host_req_ready`` falls one ``clk_mc`` cycle later after a RATE write
     - killed by the ``rate`` run of the ECO bench
   * - 18
     - ``rtl/rse_tracker.sv`` line 294, ``broadcast_group == s3_group_next`` stuck at 0
     - no difference, by the reasoning below
     - neither proved nor killed: the block proof ends without an answer

Survivor 11, the RATE write inverted
------------------------------------

The register file loads ``rate_lo`` and pulses ``rate_write`` at the same edge, and ``rate_lo``
changes at no other time but reset, which also clears ``target_lo``. With the condition inverted
``target_lo`` holds in the cycle of the pulse and takes the new bin in the next one, so the mutant
is the real unit with the target bin one ``clk_mc`` cycle late after every RATE write that changes
it. The unit's outputs then move one cycle late, and the equivalence checker finds that at once. It
reports the two designs not equivalent, with the first difference at ``hold_requests`` in frame 8
and the load of ``target_lo`` as the suspect.

The delay reaches the ports. ``hold_requests`` clears the input of the ``host_req_ready`` register,
so ``host_req_ready`` falls one cycle later, and DRAINING, the switch and the pause all start one
cycle later. The interface specification (Rate switch) says only that ``host_req_ready`` falls when
RATE is written, and a register write reaches ``clk_mc`` after a crossing of two or three cycles
(Registers, Tracker-full counter), so a bench written from the specification alone cannot tell the
mutant from the real block. The rule that the old bin written back while the block drains cancels
the switch does not help either. A write taken by the register file in the last two cycles of a
drain ends in a pause on the old source in the real block too, and the mutant only widens that
window by one cycle.

In RTL simulation the synchronizer always takes the first edge, so the latency is fixed. The
``rate`` run of the ECO bench now starts with two switches, to lo and back, made with the block idle and enabled, and
counts the ``clk_mc`` edges from the first ``clk_fab`` edge after the RATE write's address phase
(where the crossing starts) to the first sample of ``host_req_ready`` low. It fails above 6, which
is two edges of crossing and one each for the register file, the target bin, DRAINING and the ready
register.

.. list-table::
   :header-rows: 1

   * - Design
     - Simulation
     - Edges to lo
     - Edges to hi
     - ``rate`` run
   * - release RTL
     - RTL
     - 6
     - 6
     - pass
   * - release RTL with survivor 11
     - RTL
     - 7
     - 7
     - fail
   * - ECO RTL (both ECO patches)
     - RTL
     - 6
     - 6
     - pass, as do the other 11 runs of the ECO bench
   * - ECO RTL with survivor 11
     - RTL
     - 7
     - 7
     - fail
   * - release synthesized netlist
     - four-state simulator, kit cell models, one seed
     - 6
     - 6
     - pass

.. code-block:: text

   rate write to lo: host_req_ready low 7 clk_mc edges after the crossing started
   467.380 ns: error: rate write to lo: host_req_ready fell 7 clk_mc edges after the crossing started, later than 6
   rate write to hi: host_req_ready low 7 clk_mc edges after the crossing started
   657.380 ns: error: rate write to hi: host_req_ready fell 7 clk_mc edges after the crossing started, later than 6
   BENCH FAIL

The case holds the RTL's own latency, which the interface specification does not state, so it is a
regression check rather than a check of the specification. The figure belongs in the specification's
Rate switch section, and until it is there this stays a weakness of the bench. The netlist was also
built with Verilator on the kit's cell models, whose flip-flops are primitives that let data pass
two stages in one zero-delay edge. That run counted 5 edges and passed, and it is not a measure of
the block. Sign-off's own gate-level runs of the case were not made.

Survivor 18, the cycle 3 broadcast match stuck at 0
---------------------------------------------------

With the match stuck at 0, a request held in cycle 3 never takes a tag change that the location
engine broadcasts for its group. At the tracker's ports that shows, since nothing there ties a
broadcast to a swap slot. The checker drives a broadcast of the held group while the probe input
reports no slot, and finds the designs not equivalent, with the first difference at ``start_tag`` in
frame 10.

In the block the swap slots and the remap cache mask it, for these reasons:

* The engine broadcasts only a tag update (not a fill), and an update comes from an active slot in
  its tag state with that slot's group. The slot stays active until its write-throughs are done,
  well after the broadcast (Engine core microarchitecture, Tag update and write-through).
* A slot starts only from cycle 3, and only in a cycle in which the request there finishes. A
  request enters cycle 3 only when cycle 3 is empty, so no slot starts in the cycle in which a
  request is probed on its way in. Every slot that is active while the request waits in cycle 3 was
  therefore active, with the same group, when the request was probed, and the request holds
  ``s3_swapping``.
* A slot found by the probe neither frees nor turns to its promote while its request is in cycle 3,
  and a promote keeps the group (Engine core microarchitecture, Swap slots).
* With ``s3_swapping`` set, the decision of cycle 3 never reads ``s3_tag``. The location, bank,
  single-exchange test and push address come from the slot, and no swap starts, so ``start_tag`` is
  not used. ``s3_tag`` is loaded again when the next request enters cycle 3.

So a broadcast that matches the held group meets only requests that do not read the tag, and no
port can show the mutant. No test was written for it, since none can fail on it. The reasoning was
not proved, and the proofs in the block did not decide:

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant
     - Expected
     - Exit
     - Time
     - Result
   * - ``rse_rate`` alone
     - 11
     - differ
     - 1
     - under 1 s
     - not equivalent, ``hold_requests``
   * - ``rse_tracker`` alone
     - 18
     - differ
     - 1
     - under 1 min
     - not equivalent, ``start_tag``
   * - block
     - 18
     - equal
     - 2
     - 23 min
     - no answer, budget of 1800 s spent
   * - block
     - 11
     - not equal
     - 2
     - 22 min
     - no answer, budget of 1800 s spent
   * - block with six units as black boxes
     - 18
     - equal
     - 2
     - 20 min
     - no answer, budget of 1800 s spent

The block proof uses the job of the project's own equivalence proof (every clock, both resets,
``scan_en`` held at 0) between the unchanged RTL and the synthesized mutant. It names
``u_tracker/s3_broadcast_match`` as the one register whose change can account for the difference,
finds no run of the inputs along which the designs part, and stops when its search for a relation
between the registers has used up the budget (after 1378 s). The checker's own lines for every
proof are kept with the tools' log excerpts (``tools/mutant_proof_excerpts.txt``).

The checker compares register against register, and ``s3_tag`` really does differ between the two
designs whenever a broadcast meets a swapping request in cycle 3, so no pairing of registers holds.
A proof needs the invariant that a matching broadcast implies ``s3_swapping``, which rests on the
state of the swap slots and the location engine. The smaller context, with the host interface, tier
issue, response router, register file, rate unit and line buffer as black boxes, ended the same way,
as did an earlier run of it with half the budget.

The block set-up did not pass on survivor 11, which the ports show, and it named ``u_rate/target_lo``
as the suspect, but it ended without an answer there too, so at block level it was not seen to find
a real difference. The unit set-ups did find both differences.

Open items
----------

* Survivor 18 is neither proved nor killed. Its masking rests on the reasoning above. A proof needs
  the invariant stated as a property of the block, proved by induction with the invariants of the
  swap slots and the location engine, which was not tried.
* The case that kills survivor 11 checks a latency that the interface specification does not give.
* ``make mutant-proofs`` fails on ``mutant-proof-design`` and ``mutant-proof-context`` for as long as
  those proofs end without an answer.
