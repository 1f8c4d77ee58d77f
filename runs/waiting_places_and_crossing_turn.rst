Waiting-write places and the crossing's turn bit
================================================

Two faults of release 2.2's RTL were mended together, and the layout was made anew. Simulations ran through the
project's hooks. Flow runs were made on the RTL named, on eight threads unless stated.

A register write taken twice
----------------------------

``fab_rst_n`` clears the crossing's request at the next ``clk_fab`` edge, and ``request_held`` raises it again
after the reset. When the reset asserted in the first cycle of a crossing, the ``clk_mc`` side had often taken
the access already, and its acknowledge rose and fell between two ``clk_fab`` edges, unseen by ``u_ack_sync``.
The request then came back as a new one and the register file took it a second time. The register unit test now
asserts ``fab_rst_n`` for 10 or 12 ns at eight phases of the write's first data-phase cycle and of the three
cycles after the crossing begins, for CNT_HIT and META_BASE writes, at ``clk_mc_hi`` and after a switch to
``clk_mc_lo``, and counts the strobes of the register file. On release 2.2 every seed failed at 900 and 850 MHz,
always with the reset 0.2 to 2.5 ns after the crossing edge:

.. code-block:: text

   write taken 2 times (at 2.172 19.964 ns from the crossing edge): write of CNT_HIT at clk_mc_hi at 900 MHz,
   fab_rst_n of 10 ns asserted 0.183 ns after the crossing edge (cycle 0, phase 0)
   fab_rst_n sweep, clk_mc_hi at 900 MHz: 64 writes of CNT_HIT and META_BASE over 4 clk_fab cycles x 8 phases,
   48 crossed, 16 did not, 8 taken twice, 0 lost, 10 failed checks

.. list-table::
   :header-rows: 1

   * - Seed, ``clk_mc_hi``
     - Taken twice of 64, release 2.2
     - At 600 MHz
     - Mended
   * - 1, 850 MHz
     - 9
     - 0
     - 0
   * - 2, 900 MHz
     - 8
     - 0
     - 0
   * - 3, 850 MHz
     - 2
     - 0
     - 0
   * - 4, 900 MHz
     - 8
     - 0
     - 0

The request has to fall with ``fab_rst_n``, since the reset cone rule allows the reset into the start of a
crossing only through a flop that it clears. The ``clk_mc`` side therefore tells a repeated request from a new
one: each crossing carries a turn bit, and a request of the turn last taken is acknowledged without an access.
A first version changed the turn as a crossing started. The test showed that a write cut inside its first
data-phase cycle then changed the turn without raising the request, so the next read carried the turn already
taken and ended OKAY with stale data (every such write, at every clock). The turn now changes as a crossing
ends with its acknowledge seen. The test fails on ``tests/cases/regs_repeated_request_taken.patch``, which takes
every request, with the old counts.

Waiting writes beyond two
-------------------------

Release 2.2 had two waiting-write places, and a third write that had to wait stayed in cycle 3 until a place
freed. The core smoke test gains cases D to H, each with ten unrelated reads of fast lines behind the writes and
the swap reads held 600 cycles, both tiers answering after a fixed latency of 1 to 23 cycles drawn per case. On
release 2.2 they failed on every seed:

.. code-block:: text

   case D: 10 of 10 unrelated reads not answered within 27 cycles of acceptance and before the held read was
   released at cycle 6710 (slowest 619 cycles)
   case F: request 5 was not accepted while the swap read was held (accepted at cycle 8999, held read released
   at cycle 8991)

A place for every entry was tried first (run ``places-24``). It took 13,824 data flops, 81,514 cells after
synthesis and 128,657 placed, against the ceiling of 100,000, and missed 900 MHz by 112 ps. Writes of one line
with no read of it between them need only one place, younger bytes over older, and a new place of a line is
needed only after a read of it, which keeps the place open to it. Every place that still waits for readers is
then kept by a read and a write of its own, so a 24-entry tracker keeps at most 12 such places taken. With a
margin for places that are ready or wait only for a merging place, 14 places were chosen.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells after synthesis (registers)
     - Placed cells
     - ``func_hi_7200`` setup after repair
     - ``clk_mc`` insertion at SS
   * - ``places-24``
     - a place per entry, merge chosen in the cycle
     - 81,514 (28,169)
     - 128,657
     - -111.6 ps
     - 431.0 ps
   * - ``places-13``
     - 13 shared places, merge chosen a cycle ahead
     - 74,246 (21,175)
     - 90,050
     - -98.8 ps
     - 326.6 ps
   * - ``places-14-gate``
     - 14 places, command fields behind a clock gate (seven threads)
     - 76,217 (21,859)
     - 96,219
     - -25.0 ps
     - 339.9 ps
   * - ``places-6-gate``
     - 6 places, the same gate (seven threads, a trial)
     - 60,576 (16,443)
     - 74,509
     - +6.0 ps
     - 292.3 ps
   * - ``places-14-full``
     - 14 places, gate, tracker-full flag registered
     - 71,912 (21,860)
     - 92,179
     - +5.7 ps
     - 334.1 ps

In ``places-13`` the worst path was ``slow_cmd_ready`` into the slow command register, 12 levels and 480 ps of
logic against 388 ps in release 2.2, most of it the tree of some 340 load enables that the port's ready drives.
One clock gate on those fields removed the tree. The next path, 25 ps short, ran from the tracker's entry states
through the decode of a free entry to CNT_TRACKER_FULL's counter, and the flag is now registered from the
entries' next state. Both are changes of structure only, and the RTL checks and the locked bench pass on them.

With the mend every case passes. An unrelated read is answered in the tier latency plus 9 cycles, and cases G
and H, alternating reads and writes of one and of five held lines until the tracker is full, take 12 of the 14
places. The test fails if every place is ever taken, and on ``tests/cases/tracker_two_waiting_places.patch``
(two places, none shared):

.. code-block:: text

   case G: both tiers answer after 18 cycles
   case G: 10 unrelated reads answered within 27 cycles while the swap read was held
   case G: at most 12 waiting-write places taken
   run: at most 12 of 14 waiting-write places taken

First release run
-----------------

``make signoff`` from a clean checkout of commit ``5fc38ef`` (run ``signoff-5fc38ef``, 2 h 36 min, of which the
exception audits of the four modes took over two hours) ended SIGNOFF FAIL. Timing is met in every mode and
corner, with ``func_hi_7200`` at +17.1 ps at SS, and 28 checks passed, but the goals check failed on power:

.. code-block:: text

   power_mw   54.377 (at most 54)
   by kind, mW: internal 30.668, switching 13.497, leakage 1.013, clock 9.203, sequential 13.016,
   combinational 9.969, macro 22.189
   clock tree buffers   1669 cells   7.780 mW
   bank clock gates     1330 cells   1.339 mW

Against release 2.2 the clock tree buffers rose from 910 to 1,669 and 2.44 mW, the bank clock gates by 0.46 mW,
and the registers behind a gate by 1.0 mW, which now include the ports' command fields. The 910 byte-column
gates of the places are sinks of the free tree and see every edge, although their places load rarely. The
project's clock check failed in ``func_lo`` at SS:

.. code-block:: text

   func_lo  SS   312.0   337.8   364.8   52.8   +27.1  FAIL  PASS  PASS  PASS  3308  u_issue_fast/cmd_addr[30]
   CHECK FAIL: func_lo SS: clk_mc insertion 364.8 ps is over 350 ps

The latest registers are the fast port's command fields behind their single gate (364.8 ps, against 356.6 ps
for the latest place flop). The rate-write latency case of the locked bench with delays also counted 7 edges in
the write to the low bin at 900 MHz, where release 2.2 counted 7 only in the write back to the high bin.

Clock gates of the places and the command fields
------------------------------------------------

Two findings of the candidate's power groups and clock trees (layout of ``signoff-5fc38ef``, power from its
``instances.tsv``) set the next change. The free tree clocked about 1,000 flops of the places in every cycle
(``wait_older``, ``wait_entries``, ``wait_ahead`` and ``wait_slot``, 1.0 mW), although a free place's sets are
never read. And the latest registers sat behind gates whose branch spans a long stretch of the datapath: each
place's mask gate drove its 64 mask flops, one beside each byte column, and each command port's field gate its
336 field flops along the port's pins.

In run ``places-busy-gate`` the sets moved behind gates of their own place: slot, line and entries behind the
mask gate, which then drove 93 flops, and the older readers and places ahead behind a gate that is open while
the place is taken; the command fields took ten gates. The tree builder's log showed what a wide branch costs:

.. code-block:: text

   [INFO CTS-0010]  Clock net "_022580_" has 93 sinks.
   [INFO CTS-0901]  Latency 183.6 - 185.7 ps, skew 2.1 ps, largest slew at a register 24.7 ps, wire 1024 um
   [INFO CTS-0010]  Clock net "_022577_" has 93 sinks.
   [INFO CTS-0901]  Latency 139.0 - 140.8 ps, skew 1.8 ps, largest slew at a register 22.1 ps, wire 924 um

The main tree feeds such a gate early, down to 136.8 ps for the mask gate of place 3 against 370.7 ps for its
registers, and balances the rest of the tree against the branch, so every register came later: ``clk_mc``
insertion 356.3 ps at SS in ``func_hi_7200`` (334.1 ps in the candidate). Upsizing the gates behind the late
registers, timed in ``func_lo`` as a trial, touched 1,369 gates and made the worst 394.5 ps against 388.0 ps
before, because the whole tree was late, and was not kept. Clock trees built on the placed databases with the
same settings and timed in ``func_lo`` on placement parasitics (a trial script outside the flow, four threads)
rank the layouts alike:

.. list-table::
   :header-rows: 1

   * - Placed database
     - ``clk_mc`` registers
     - Insertion at SS, ``func_lo``, estimate (min, mean, max)
     - Latest registers
   * - release 2.2 (``signoff-fb11bea``)
     - 13,648
     - 310.8, 318.0, 332.1 ps
     - a place's data
   * - candidate ``5fc38ef``
     - 21,785
     - 334.1, 343.8, 360.2 ps
     - a place's mask bits
   * - ``places-busy-gate``
     - 21,785
     - 363.8, 375.6, 402.7 ps
     - a place's line, mask bits and entries

Leaving the gates of up to 16 registers out of the first pass of the tree builder saved 551 buffers but only
3 ps of insertion (399.5 ps) and was not kept. In run ``place-byte-gates`` (the RTL of commit ``4c7ef15``) every
gate stands beside its registers: a place's mask bits load through their byte column's gate, which a write that
takes a new place opens in every column, so that a byte it does not write gets a clear mask bit; the slot, line
and entries through a gate that opens as a write enters the place; and each command port's fields through a
gate to each byte. The core smoke test, the register and counter tests, the other RTL checks and the locked
bench pass on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate ``5fc38ef`` (``signoff-5fc38ef``)
     - ``place-byte-gates``
   * - Cells after synthesis
     - 71,905
     - 70,384
   * - Instances with signal pins in the routed layout (cells and macros)
     - 92,179
     - 86,549
   * - ``func_hi_7200`` setup and hold after repair (flow)
     - +17.1 ps, +10.0 ps (sign-off)
     - +42.6 ps, +10.2 ps
   * - ``clk_mc`` insertion at SS, ``func_hi`` and ``func_lo`` (project clock check)
     - 281.3 to 334.1 ps; 312.0 to 364.8 ps
     - 264.2 to 300.0 ps; 295.9 to 331.7 ps
   * - Skew at SS
     - 52.8 ps
     - 35.8 ps
   * - Power on the workload (sign-off's power check)
     - 54.38 mW
     - 52.23 mW
   * - Clock tree buffers, bank gates, registers behind a gate, registers on the free tree
     - 7.78, 1.34, 3.68, 9.33 mW
     - 7.15, 1.73, 3.68, 8.32 mW
   * - Hold buffers
     - 6,535
     - 3,433

Release run
-----------

``make signoff`` from a clean checkout of commit ``7b7c2e7`` (run ``signoff-7b7c2e7``, 2 h 52 min; sign-off's exception audits
ended 8,657 s into its run, 57 min after the next-latest check) ended SIGNOFF OPEN: 28 checks passed and only
the die area goal is open, on its pending row. Its final DEF equals that of ``place-byte-gates`` (sha256
``19ee9d56...``), and release 2.0's DEF was rebuilt byte for byte (``94e29a5d...``).

.. code-block:: text

   power_mw   52.227 (at most 54)
   setup func_hi_7200 SS +52.8 ps (u_tracker/entry_state[28] to u_tracker/tracker_full), hold FF +9.8 ps
   clk_mc insertion at SS: func_hi 264.2 to 300.0 ps, func_lo 295.9 to 331.7 ps, skew 35.8 ps (project check)
   SIGNOFF OPEN offing_rse (not signed off): 28 passed; open: goals

The project's release checks passed on scan shift, clocks, floorplan, four-state reset, hand-off views (worst
+1.12 ps) and pin order, and failed on the rate switch with delays, as the pending row ``rate_switch_phases``
lists. The locked bench's rate-write latency case counted 7 edges as in the first run. The mux output missed its
phase floors by 1 ps in all four runs with delays, where the first run met them:

.. code-block:: text

   850 MHz, SS delays: clk_mc_min_high_ps 587.0, clk_mc_min_low_ps 589.0 (floor 588)
   850 MHz, FF delays: clk_mc_min_high_ps 589.0, clk_mc_min_low_ps 587.0
   900 MHz, SS delays: clk_mc_min_high_ps 554.0, clk_mc_min_low_ps 556.0 (floor 555)
   900 MHz, FF delays: clk_mc_min_high_ps 556.0, clk_mc_min_low_ps 554.0

The monitor counts the short phase in nearly every cycle of ``clk_mc_hi`` (6,758 of 6,758 at 850 MHz with SS
delays), so it is a steady duty distortion of the mux's path, whose cells' rising and falling delays differ by
about 2 ps on this layout (the output inverter ``u_clk_mux/u_combine`` alone 13.8 ps rising and 12.0 ps falling
at SS), and not a glitch of the switch. The RTL and the netlist without delays meet both floors. No layout change
was made for it in this release.

Unchecked
---------

The number of places rests on the argument in the microarchitecture and on the test's cases, not on a proof.
No random case takes more than one place. The register test reaches ``clk_mc_lo`` only through a rate switch,
after the sweep at the high rate.
