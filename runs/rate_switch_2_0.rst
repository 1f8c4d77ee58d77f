Rate switch at both speed grades
================================

The rate switch check now runs at a speed grade given as the simulated ``clk_mc_hi`` period and the least
``clk_mc`` phase: 1.176 ns with 588 ps, as before, and 1.110 ns with 555 ps for DDR5-7200, since half of
1,111.1 ps is below the simulator's 1 ps step. ``scripts/check_rate_switch.sh --period NS --floor PS`` gives the
period to the bench by its ``+period_ns`` plusarg and the floor to the monitor by a configuration that sets
``PULSE_LIMIT_PS``, since the testbench sets none. The script fails if the bench reports another period than
the one asked for, and a floor above half the period is refused. The monitor's probes now sit at the output
pins of the two source gates and of ``u_clk_mux/u_combine``. The script writes them for the RTL as well as for
a netlist, so ``tb/rate_switch_probes.sv``, which names the old cell's B and C pins, is no longer read.

The combining stage
-------------------

In release 1.2 the combining cell, an AO211x2, rose about 4 ps later than it fell, and every high phase from
``clk_mc_hi`` lost that much. The stage is now an inverting pair, so that every output edge passes one rising
and one falling transition:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Connection
   * - ``u_clk_mux/u_combine_lo``
     - AO21x1_ASAP7_75t_SL
     - ``scan_clk`` and ``test_mode`` on A1 and A2, the lo gate on B
   * - ``u_clk_mux/u_combine_nor``
     - AOI21x1_ASAP7_75t_SL
     - the hi gate on B, ``u_combine_lo`` on A1 and A2
   * - ``u_clk_mux/u_combine``
     - INVx3_ASAP7_75t_SL
     - drives ``clk_mc`` and the root of the tree

The function is unchanged: ``clk_mc`` is the OR of the two gated clocks and of ``scan_clk`` masked by
``test_mode``. ``clk_mc_hi`` meets only the pair, and the pair's A pins stay low while it passes, so neither
``scan_clk`` nor the lo side can change its delays.

The cells were chosen by timing the gate and the stage with the router's timer on a netlist of the mux's
clock cells, at the loads of release 1.2's routed database (4.0 fF of wire from the mux to the root buffer,
a BUFx12, 0.37 fF at each gate output, 0.3 fF inside the pair), the pins driven as the constraints drive them,
and the SDF written as for the rate switch check (maximum delays at SS, minimum at FF). Run ``combine-stage``:

.. list-table::
   :header-rows: 1

   * - Delay (ps), rise to rise / fall to fall
     - AO211x2, SS
     - AO211x2, FF
     - new pair, SS
     - new pair, FF
   * - pin to the hi gate (port driver and wire)
     - 6.80 / 6.50
     - 2.68 / 2.70
     - 6.80 / 6.50
     - 2.68 / 2.70
   * - hi gate, CLK to GCLK
     - 15.50 / 16.84
     - 8.51 / 8.60
     - 16.26 / 17.46
     - 8.46 / 8.60
   * - combining stage
     - 31.11 / 26.05
     - 17.75 / 14.15
     - 24.94 / 24.21
     - 12.55 / 11.83
   * - gate and stage, difference
     - +3.71
     - +3.51
     - -0.46
     - +0.57
   * - pin to ``u_combine/Y``, difference
     - +4.02
     - +3.49
     - -0.16
     - +0.55

In the pair the AOI21x1 falls in 11.27 ps and rises in 12.11 ps at SS (5.78 and 5.71 at FF), and the INVx3
rises in 13.68 ps and falls in 12.10 ps (6.77 and 6.12). The same SDF simulated with the stage alone, at a
10 fs step, gives high phases of 588.16 ps at SS and 587.44 ps at FF from the 588 ps source, where the AO211x2
gives 583.98 and 584.51 ps. The full release 1.2 netlist gives 583.9 and 584.4 ps at that step, so the stage
alone reproduces it.

The other pairs that were timed leave more error at SS or move more with the root net:

.. list-table::
   :header-rows: 1

   * - Pair, pin to ``u_combine/Y``, high phase less 588 ps
     - SS, 2.3 / 4.0 / 5.8 fF to the root
     - FF, 2.3 / 4.0 / 5.8 fF
   * - AOI21x1 and INVx3 (chosen)
     - +0.37 / +0.16 / -0.23
     - -0.52 / -0.56 / -0.62
   * - AOI21x1 and INVx2
     - -0.09 / -0.67 / -1.46
     - -0.46 / -0.56 / -0.72
   * - AOI21x1 and INVx1
     - -1.88 / -3.53 / -5.31
     - -0.68 / -1.02 / -1.39
   * - AOI211x1 (hi on C) and INVx1, scan clock masked ahead
     - +0.58 / -1.13 / -2.90
     - +0.21 / -0.13 / -0.50
   * - AOI211x1 (hi on B) and INVx2, scan clock masked ahead
     - +1.78 / +1.50 / +0.90
     - -0.37 / -0.38 / -0.47

With 1.0 fF inside the pair instead of 0.3 fF the chosen pair moves by less than 0.3 ps. In the timer's own
figures at SS, from the pin to the root buffer's output, the hi path is 8.5 ps shorter than with the AO211x2
(78.5 against 87.0 ps) and the lo path 22.6 ps longer (108.8 against 86.2 ps), since the lo gate passes the
AO21x1 as well. Release 1.2's clock check found at most 280.8 ps of ``clk_mc`` insertion in ``func_lo`` at SS,
so about 303 ps is expected there, inside the 350 ps limit. The lo phases in the same simulation are 833.8 ps
high at SS and 831.2 ps at FF, far above the floor. They were simulated with ``scan_clk`` low only, and the
AO21x1's delay from B depends on its A1 pin, so they can move with ``scan_clk``.

Results
-------

The RTL runs (``rate-grades-rtl``) are of the working tree on commit ``dc0d9ef`` with the SLVT stand-ins of
AO21x1, AOI21x1 and INVx3 added to ``tests/cells/asap7_slvt_shim.v``. Switch times are the worst of the six
switches, in cycles of ``clk_mc_lo``, to the first edge of the new source and to the mux's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Worst switch
     - Shortest high / low
     - Result
   * - RTL
     - 1.176 ns, 588 ps
     - 4.24 / 5.24
     - 588 / 588 ps
     - pass
   * - RTL
     - 1.110 ns, 555 ps
     - 4.09 / 5.09
     - 555 / 555 ps
     - pass
   * - synthesized netlist, no delays
     - 1.176 ns, 588 ps
     - 4.24 / 5.24
     - 588 / 588 ps
     - pass
   * - synthesized netlist, no delays
     - 1.110 ns, 555 ps
     - 4.09 / 5.09
     - 555 / 555 ps
     - pass

The synthesized netlist (``rate-grades-synth``) came from a copy of the synthesis script whose dont-touch list
adds ``u_combine_nor`` and ``u_combine_lo``, and it holds the three cells as written. Both spoiled muxes fail at both
grades: with ``tests/cases/rate_switch_mux_no_wait.patch`` the switches leave low phases down to 232 ps at
1.176 ns and 91 ps at 1.110 ns, and with ``tests/cases/clk_mux_no_wait.patch`` both gates are seen open
together. Both patches were regenerated for the new line numbers. A run through a simulator hook that drops
``+period_ns``, so that the bench stays at 1.176 ns while 1.110 ns is asked for, fails on the period.

The routed netlist of the new stage does not exist yet. Release 1.2's final routed netlist (MD5
``c8576daa``) with the SS and FF SDF of its rate switch run (``ca521033`` and ``b95df2f2``) stands in for the
old stage (``rate-grades-rel12``):

.. list-table::
   :header-rows: 1

   * - Run, release 1.2 layout
     - Grade
     - Worst switch
     - Shortest high / low
     - Result
     - Wall time
   * - netlist, no delays
     - 1.176 ns
     - 4.24 / 5.24
     - 588 / 588 ps
     - pass
     - 29 s
   * - netlist, SS
     - 1.176 ns
     - 4.30 / 5.50
     - 583 / 588 ps
     - fail
     - 178 s
   * - netlist, FF
     - 1.176 ns
     - 4.29 / 5.35
     - 585 / 589 ps
     - fail
     - 166 s
   * - netlist, no delays
     - 1.110 ns
     - 4.09 / 5.09
     - 555 / 555 ps
     - pass
     - 45 s
   * - netlist, SS
     - 1.110 ns
     - 4.09 / 5.29
     - 550 / 555 ps
     - fail
     - 163 s
   * - netlist, FF
     - 1.110 ns
     - 4.09 / 5.19
     - 552 / 556 ps
     - fail
     - 150 s

.. code-block:: text

   RATE MONITOR ERROR at 3.690 ns: clk_mc high for 551.0 ps
   RATE MONITOR ERROR at 8.134 ns: clk_mc high for 554.0 ps
   timing checks: 154 before the reset release, 2585 in the switch pauses, 1 at synchronizer first stages, 1 others
     timing check 20546 rate_switch_tb.bench.dut.u_clk_mux/u_lo_sync/stage[1]$_DFF_NN0_ $hold
   CHECK FAIL: rate switch on the netlist build/checks/rate/rel12/offing_rse.v, max delays of build/checks/rate/rel12/offing_rse_slow.sdf at 1.110 ns: 11 misses

At 1.110 ns the SS run has no timing check outside the reset, the pauses and the lo synchronizer, although the
layout was closed at 1.176 ns. The SDF carries no OCV derates, so this says nothing of sign-off timing.

Where release 1.2's 3.5 ps came from
------------------------------------

The phases follow the SDF of release 1.2 exactly. At SS the rise from the pin to ``u_combine/Y`` takes
8.30 ps of port wire, 15.64 ps in the hi gate and 29.92 ps in the AO211x2 (B to Y with A1, A2 and C low), and
the fall 7.94, 17.09 and 24.76 ps, so every high phase loses 4.07 ps and reads 584 ps at the simulator's 1 ps
step, 583.9 ps at 10 fs. At FF the same terms give 3.55 ps, 584.4 ps at 10 fs. Nearly all of it is the
AO211x2, whose B to Y arc rises 5.2 ps (SS) and 3.7 ps (FF) later than it falls at its 10 ps input slew and
4.7 fF load. Its output transitions show the same, 29.0 ps rising against 21.9 ps falling at SS: the cell's
output stage pulls up more weakly than it pulls down at that load. The gate gives 1.45 ps back at SS, since it
falls later than it rises. While ``scan_clk`` is high, only one PMOS of the AO211x2's A pair conducts, the fall
from B slows to 28.66 ps, and the high phases read 587 ps. With the bench's free-running ``scan_clk`` the
high phases therefore alternate every 5 ns between about 584 and 587 ps.

The hold check at the lo synchronizer
-------------------------------------

The check is the removal check of ``RESETN`` against the clock (a ``$hold`` on ``posedge RESETN`` in the cell
model) at ``u_lo_sync/stage[1]``, and ``stage[0]`` has the same one at the same instant, counted as a first
stage. The bench releases ``mc_rst_n`` at 20.500 ns, 38 ps after a falling edge of ``clk_mc_lo`` at 20.462 ns.
At SS that edge reaches the flops' clock pins 50.6 ps later, through the inverter and the chain's clock buffer,
and the release reaches ``RESETN`` 46.0 ps later, through the input buffer, so the release comes 33 ps after
the clock edge. The SS window runs from 28.5 ps (recovery -28.5 ps) to 36.8 ps (removal) after the edge, so it
is hit. At FF the paths are 25.3 and 21.2 ps, the release comes 33.9 ps after the edge, and the window ends at
20.1 ps. The release of ``mc_rst_n`` is asynchronous to ``clk_mc_lo`` by design, the constraints bound only its
spread and cut its hold, and no constraint can place it against an unrelated clock. The combining stage is not
on either path. The event is harmless, because both flops hold their reset value 0 on D at the release
(``select_lo`` is still cleared and the lo request includes ``mc_rst_n``), but it stays listed with this cause.

Misses and what was not checked
-------------------------------

- The bench's RATE latency check fails in every run with delays, at both grades and on the old layout:
  ``rate write to hi: host_req_ready fell 7 clk_mc edges after the crossing started, later than 6`` (the write
  to lo too at 1.110 ns). The count starts at the bench's own ``clk_fab`` edge but counts edges of the agents'
  clock, which runs 0.8 ns late in these runs, so a ``clk_mc`` edge up to 0.8 ns before the ``clk_fab`` edge is
  counted too. Without delays the count is 6 in every run. The testbench is locked, so this stays a miss.
- At the simulator's 1 ps step every SDF delay is rounded on its own, which moves a phase by up to about
  1 ps. The chosen pair reads 587 ps at SS in the stage simulation at 1 ps, against 588.16 ps at 10 fs. The
  check runs at 1 ps, as before, since its timing check report is read in ps.
- The SS and FF runs use the delays of ``func_hi``, and the SDF keeps one delay per arc, taken at the
  maximum or minimum slew at its input.

The routed stage
----------------

The trial layout of release 2.0 (commit ``4930d73``, run ``rate-4930d73``, ``make check-rate-switch``) holds the
new stage. Its SDF was written from the final database at each corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Worst switch
     - Shortest high / low
     - Result
   * - netlist, no delays
     - 1.176 ns
     - 4.24 / 5.24
     - 588 / 588 ps
     - pass
   * - netlist, SS
     - 1.176 ns
     - 4.32 / 5.50
     - 589 / 587 ps
     - fail: low phases and the bench's latency case
   * - netlist, FF
     - 1.176 ns
     - 4.28 / 5.35
     - 588 / 588 ps
     - fail: the bench's latency case
   * - netlist, no delays
     - 1.110 ns
     - 4.09 / 5.09
     - 555 / 555 ps
     - pass
   * - netlist, SS
     - 1.110 ns
     - 4.45 / 5.64
     - 556 / 554 ps
     - fail: low phases and the bench's latency case
   * - netlist, FF
     - 1.110 ns
     - 4.19 / 5.22
     - 555 / 555 ps
     - fail: the bench's latency case

The high phases from ``clk_mc_hi`` now meet the floor at both corners and grades, where release 1.2 lost 4 to
5 ps. At SS the stage now errs the other way by about 1 ps: the low phases read 587 ps at 1.176 ns and 554 ps
at 1.110 ns, one simulator step under floors of exactly half the simulated period. A floor of half the period
admits no rounding of the stage's delays, and each SDF delay is rounded to 1 ps on its own, so this stays
listed with that cause at both grades. No request was lost, reordered or corrupted, and every switch ended
within 4.45 ``clk_mc_lo`` cycles of the drain. The removal check at ``u_lo_sync/stage[1]`` is still seen at SS,
with the cause above.

.. code-block:: text

   RATE MONITOR ERROR at 4.472 ns: clk_mc low for 587.0 ps
   670.680 ns: error: rate write to hi: host_req_ready fell 7 clk_mc edges after the crossing started, later than 6
   CHECK FAIL: rate switch on the netlist build/flow/final/offing_rse.v, max delays of build/checks/rate_switch/offing_rse_slow.sdf at 1.176 ns: 10 misses

On the release layout (commit ``b4f4965``, whose DEF equals that of run ``flow-t4``) the same runs give, at SS,
high phases of 587 ps and low phases of 589 ps at 1.176 ns, and 554 and 556 ps at 1.110 ns, and at FF 588 and
555 ps, so the phase one step under the floor moved from low to high with the new grid: the stage sits within
1 ps of balance, and the rounding decides which phase reads short. The worst switch took 4.61 cycles to the new
source's first edge and 5.79 to the report at SS, 1.176 ns. The bench's latency case fails in the four runs with
delays as before. No timing check fires at ``u_lo_sync/stage[1]`` in any run on this layout: the release of
``mc_rst_n`` no longer lands inside that flop's removal window at SS, which depends on the clock and reset
delays of the layout, so the cause above stays possible on another one. These are the figures of the pending
row.

