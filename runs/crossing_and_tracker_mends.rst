Register crossing, reset cones and waiting writes
=================================================

Three faults of release 2.1's RTL were mended together, and two crossing waivers were narrowed. The runs below
were made on the RTL of commit ``fc17eb8`` unless named otherwise, with the simulator through the project's
hooks and the flow on eight threads.

Accesses cut by mc_rst_n
------------------------

In the wait for the acknowledge the bus side completed on ``ack_fab`` before it looked at ``mc_alive``, and the
read word on the ``clk_mc`` side was cleared by the reset. The register unit test now asserts ``mc_rst_n`` for
10 ns at five phases of every ``clk_fab`` cycle of a CTRL write, a META_BASE write, an ID read and a CNT_HIT read,
from the address phase to one cycle past the undisturbed end, over four seeds at 850 and 900 MHz. On release
2.1 it failed on every seed:

.. code-block:: text

   OKAY after the reset: write of META_BASE (offset 008), mc_rst_n asserted 7.50 ns after the address was
   taken, access ended 7.50 ns after it, request 1, acknowledge 1 at the assertion

In each sweep of 40 accesses 8 to 12 ended OKAY after the cycle of the assertion, 2.5 to 8.4 ns after it, and the
ID and CNT_HIT reads among them returned 0. Giving the reset priority and holding the read word removed the wrong
data and every OKAY that ended later than three ``clk_fab`` edges after the assertion. The OKAYs within three
edges remain: the bus side sees the reset only through the two-flop synchronizer of ``mc_alive``, and an
acknowledge sampled just before the reset still ends its access in that time. A tighter bound would need the
reset's assertion in the bus state without a synchronizer, which the rule of the next section forbids. The
specification now states the window, and the test allows it.

.. code-block:: text

   mc_rst_n sweep, write of CTRL: 40 accesses over 8 clk_fab cycles x 5 phases, 20 ERROR, 20 OKAY (0 after
   three clk_fab edges), 15 ended within three clk_fab edges of the assertion, 20 with the request crossing,
   20 with the acknowledge high, 0 failed checks

The test fails on ``tests/cases/regs_acknowledge_before_reset.patch``, which restores the old order and the
cleared read word.

A reset's assertion in a flop's next value
------------------------------------------

Sign-off's crossing check with the reset waiver narrowed to the reset synchronizers (run ``cross-base`` on
release 2.1's layout) listed only the raw ``mc_rst_n`` into the clock mux's enable chains and into
``u_alive_sync``. It takes the outputs of ``rse_rst_sync`` as signals of their clock and leaves reset-domain
crossings unjudged, so it cannot see ``fab_rst_n`` in the start of a register crossing. ``make check-reset-cones``
stands in. It elaborates the RTL to single-bit gates and, for each reset pin, marks every net that moves at the
assertion without a clock edge: the pin, the output of every flop that the pin clears asynchronously, and the
logic they feed. A flop with a marked net in its next value passes only if the reset clears it, asynchronously or
by a constant next value while the reset is asserted.

.. code-block:: text

   release 2.1
   mc_rst_n: 15 flops cleared at the assertion, 5819 of the other 12425 see it in their next value, 3741 of those
   cleared by it at the next edge, 2078 not cleared
   fab_rst_n: 3 flops cleared at the assertion, 68 of the other 12437 see it in their next value, 47 of those
   cleared by it at the next edge, 21 not cleared

   mended
   mc_rst_n: 12 flops cleared at the assertion, 3766 of the other 13710 see it in their next value, 3766 of those
   cleared by it at the next edge, 0 not cleared
   fab_rst_n: 3 flops cleared at the assertion, 38 of the other 13719 see it in their next value, 38 of those
   cleared by it at the next edge, 0 not cleared

The 21 for ``fab_rst_n`` are the register crossing's request, address, write flag and data. For ``mc_rst_n`` the
request flag's asynchronous clear reached the bus state, and in ``clk_mc`` the six port flops that the reset
clears asynchronously (``host_req_ready``, ``host_rsp_valid``, both ``cmd_valid`` and both response channels'
ready) reached the request store, the command buffers, the response buffers and the swap unit's second-read
registers, while ``rst_n`` stood in the enable of the remap unit's held rows. Each port flop now drives only its
pin, and the logic reads a copy with a synchronous reset. The held rows load outside the reset branch.

In the register unit, the crossing's address and data load without a reset in their enable. The first mend left
``fab_rst_n`` out of the start altogether. The locked bench's ``resets`` run then failed:

.. code-block:: text

   11362.380 ns: error: fab_rst_n at 0.1 ns into cycle 2 of a write: META_BASE reads 0x08500000, neither
   0x05500000 nor 0x0aa00000

The master stops driving ``ahb_hwdata`` once ``fab_rst_n`` asserts, so a crossing started after the assertion
carries stale data. The request is now cleared by ``fab_rst_n``, which the rule allows, and ``request_held``, set
an edge after the request and kept through ``fab_rst_n``, raises it again after the reset, so a crossing that had
started still lands. The request no longer needs ``u_mc_fab_rst_sync``, since it is cleared from ``mc_alive``.
``make check-reset-cones-bad`` puts ``fab_rst_n`` back into the start and must find the crossing's 20 address and
data flops. The locked bench passes all 12 runs, and the RATE write still lowers ``host_req_ready`` 6 ``clk_mc``
edges after the crossing starts.

A crossing whose request the reset clears in its first cycle, after the ``clk_mc`` side took it, is taken again
after the reset if its acknowledge has not reached ``clk_fab`` by then. That needs a ``clk_mc`` cycle of more
than about 1.5 ns, so only ``clk_mc_lo`` can show it, and the second access writes the same word. No run shows
it.

Waiting writes
--------------

A write to a swapping line whose older read still waited for its data stayed in cycle 3 and held the request
store and ``host_req_ready`` with it. The core smoke test now holds a swap read for 600 cycles in three cases: a
read and a write of slow member 1 (line A), reads of members 1 and 0 and a write of member 0 (line B), and the five
requests of case M1 of the protocol models, each followed by ten reads of other groups. On release 2.1:

.. code-block:: text

   case A: 10 of 10 unrelated reads not answered within 40 cycles of acceptance and before the held read was
   released at cycle 3755 (slowest 623 cycles)
   case C: request 4 was not accepted while the swap read was held (accepted at cycle 5808, held read released
   at cycle 5795)

With two waiting-write places every unrelated read is answered within 25 cycles of its acceptance, M1's five
requests are accepted while the read is held, and the second write's data is the line's. A third write that must
wait while both places are taken still holds cycle 3, and the specification says so.

Layout and sign-off
-------------------

The mends changed RTL in six units, so the block was laid out anew from synthesis (run ``mends-t2``, 4 min 53 s
on eight threads). A first layout (run ``mends-t1``) was made before the register unit's last change. The release
run ``signoff-fb11bea`` was ``make signoff`` in a clean checkout, 1 h 49 min, and its DEF equals ``mends-t2``'s
(sha256 ``3f2183cb...``).

.. code-block:: text

   PASS  slack        93 of 93 items passed, 991 s
   PASS  crossings    14 of 14 items passed, 149 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN offing_rse (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

+----------------------------------------------+---------------------------+---------------------------+
| Figure                                       | release 2.1               | release 2.2               |
+==============================================+===========================+===========================+
| cells and registers after synthesis          | 49,118 and 12,440         | 54,836 and 13,722         |
+----------------------------------------------+---------------------------+---------------------------+
| ``func_hi_7200`` setup at SS, TT, FF         | +44.2, +173.7, +232.5 ps  | +10.4, +140.3, +206.7 ps  |
+----------------------------------------------+---------------------------+---------------------------+
| hold at FF, functional and ``scan_shift``    | +9.5, +9.8 ps             | +10.0, +10.3 ps           |
+----------------------------------------------+---------------------------+---------------------------+
| power on the workload at TT                  | 48.13 mW                  | 48.83 mW                  |
+----------------------------------------------+---------------------------+---------------------------+
| hold buffers (flop to flop, scan, macro)     | 1,795 (114, 1,225, 456)   | 3,132 (768, 2,068, 296)   |
+----------------------------------------------+---------------------------+---------------------------+
| ``clk_mc`` insertion at SS, registers        | 256.2 to 289.4 ps         | 253.8 to 290.8 ps         |
+----------------------------------------------+---------------------------+---------------------------+
| IR drop, VDD and VSS                         | 0.98%, 1.06%              | 0.93%, 1.16%              |
+----------------------------------------------+---------------------------+---------------------------+

The worst setup path is still ``slow_cmd_ready`` into the slow command buffer's data, whose enable is the port's
ready. The hold buffers were not traced by group. The two waiting-write places add 1,152 data and mask registers
behind two clock gates. The power rose by 0.70 mW in all, and no split by unit was made.

The project's release checks pass on the release layout but for the locked bench's rate-write latency case in
every run with delays (7 ``clk_mc`` edges against 6), as on releases 1.2 to 2.1. The mux output phases now meet
their floors with FF delays too (588 and 555 ps), where release 2.1's layout had one high phase 1 ps under at each
grade. CI from a clean clone took 9 min 37 s (run ``ci-fb11bea``).

Not run: a bench run at a tier round trip at the line-rate window's edge, and a measurement of the swapping read
rate that the specification now gives.
