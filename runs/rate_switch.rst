Rate switch under traffic
=========================

The bench's ``rate`` run switches the block from ``clk_mc_hi`` to ``clk_mc_lo`` and back while its background traffic runs, then cancels a switch during the drain, switches to ``clk_mc_lo`` once more, and goes back to ``clk_mc_hi`` by a RATE write while paused, with the ports idle. Until now its only figure was a bound of 30.1 cycles of ``clk_mc_lo`` (sign-off's bench record), which runs from the last port transfer to the end of the STATUS read that shows the new source, and the 5.55 cycles and 588 ps in the README's table of targets came from the mux simulated alone.

A monitor (``tb/rse_rate_monitor.sv``) now stands beside the unchanged bench in its own top (``tb/rate_switch_tb.sv``). A switch starts at the ``clk_mc`` edge at which ``u_rate`` raises SWITCHING, which is the edge at which it has seen the engine idle for eight cycles and ends the drain. The select to the mux moves one cycle later. The switch is measured to the first rising edge of ``clk_mc`` whose source gate is the new one (the B or C pin of ``u_clk_mux/u_combine``) and to the mux's report of the new source. Every high and low time at the combining cell's output is measured from the first edge after ``mc_rst_n`` asserts. ``scripts/check_rate_switch.sh`` runs it on the RTL or on a netlist, and on the netlist with the delays of one corner. The delays are written by ``flow/sdf.tcl`` from the routed database with extracted parasitics, without the OCV derates of the constraints, and taken at their maximum at SS and at their minimum at FF.

Traffic runs through the first three switches. Between switches 559 to 787 requests are accepted, a request waits at the host port for 377 to 489 cycles through each drain and switch, and 427 to 433 are accepted after the last switch. The bench's reference model found no lost, reordered or corrupted request in any run.

Results
-------

The netlist is the final routed netlist of the flow (``offing_rse.v``, MD5 ``025c5afa``, with its database ``2085fc48``). Switch times are the worst of the two switches each way.

.. list-table::
   :header-rows: 1

   * - Run
     - To lo, first edge / report (cycles of ``clk_mc_lo``)
     - To hi, first edge / report
     - Shortest high
     - Shortest low
     - Result
     - Wall time
   * - RTL
     - 4.01 / 5.01
     - 3.87 / 4.58
     - 588 ps
     - 588 ps
     - pass
     - 1 s
   * - netlist, no delays
     - 4.01 / 5.01
     - 3.87 / 4.58
     - 588 ps
     - 588 ps
     - pass
     - 11 s
   * - netlist, SS
     - 4.83 / 6.05
     - 4.35 / 5.27
     - 584 ps
     - 588 ps
     - fail
     - 82 s
   * - netlist, FF
     - 3.89 / 5.01
     - 3.88 / 4.70
     - 584 ps
     - 589 ps
     - fail
     - 88 s

Each SDF takes about 12 s to write, and ``make check-rate-switch`` takes 4 minutes on three threads (the runs with delays took up to 147 s while sign-off ran beside them). The limit is 16 cycles, so every switch has more than 10 cycles to spare, also at the mux's report. The bench's own bound is 26.1 cycles on the RTL, 28.8 at SS and 27.3 at FF in this simulator.

.. code-block:: text

   SWITCH 1 to_lo edge_cycles 4.83 report_cycles 6.05 min_high_ps 585.0 min_low_ps 591.0 accepted_before 559 held_cycles 411
   SWITCH 3 to_lo edge_cycles 4.12 report_cycles 5.35 min_high_ps 584.0 min_low_ps 589.0 accepted_before 782 held_cycles 460
   FIGURE clk_mc_min_high_ps 584.0
   timing checks: 168 before the reset release, 1819 in the switch pauses, 8 at synchronizer first stages, 0 others
   CHECK FAIL: rate switch on the netlist build/flow/final/offing_rse.v, max delays of build/checks/rate_switch/offing_rse_slow.sdf: 8 misses

Misses
------

High phases of 584 ps at SS and FF. With delays, nearly every high phase that ``clk_mc_hi`` passes is 584 to 587 ps long (6,179 of 6,562 at SS), before, during and after the switches. The bench's source has exactly 588 ps phases, and the clock path does not pass them unchanged. The combining cell alone takes about 3.5 ps off each high phase while ``scan_clk`` (its A1 pin) is low: its B to Y delay is 21.4 ps rising and 17.7 ps falling at SS, and 12.9 and 9.5 ps at FF. No phase in a switch is shorter than the steady phases of the same source, and the shortest low phase, 588 ps, is the source's own. The limit at the mux output leaves no room for any cell's duty-cycle distortion, so this stays open for the specification to settle. The check is not relaxed.

Reset assertion at SS. At SS the bench fails once, 1.798 ns into the run, while the power-on ``mc_rst_n`` is low: ``fast_cmd_valid`` and ``fast_rsp_ready`` are still unknown. Both come from flops cleared by the reset network of ``u_mc_rst_sync``, and the netlist's own waveform gives the path. ``mc_rst_n`` falls at 0.500 ns, reaches the synchronizer's clear pins at 0.887 ns, leaves the bypass cell at 1.013 ns, leaves ten buffers of the reset tree at 1.505 ns, and ``fast_cmd_valid`` falls at 1.893 ns. The interface specification has every valid and ready output low from the moment the reset asserts, and gives no delay for that. The bench's check falls 1.30 ns after the assertion (with the agents' clocks delayed as below), and the outputs fall 1.39 ns after it, more than a ``clk_mc_hi`` period, so a neighbor sampling at its next edge could still see a valid high. At FF the run has no such error.

The 88 um layout
----------------

``make check-rate-switch`` ran again on the final netlist of commit ``1e855c2`` (run
``rate-switch-1e855c2``), whose layout is that of release 1.1, with SDF written from its routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst switch, first edge / report (cycles of ``clk_mc_lo``)
     - Shortest high
     - Shortest low
     - Result
   * - RTL
     - 4.01 / 5.01
     - 588 ps
     - 588 ps
     - pass
   * - netlist, no delays
     - 4.01 / 5.01
     - 588 ps
     - 588 ps
     - pass
   * - netlist, SS maximum delays
     - 4.35 / 5.32
     - 583 ps
     - 588 ps
     - 7 misses, high phases
   * - netlist, FF minimum delays
     - 3.89 / 4.99
     - 585 ps
     - 589 ps
     - 6 misses, high phases

The bench passes in every run, with 427 to 433 requests accepted after the last switch. The high phases
with delays stay the listed miss above. At SS the bench no longer fails during the power-on reset: on
this layout ``fast_cmd_valid`` and ``fast_rsp_ready`` are low by the bench's check 1.30 ns after
``mc_rst_n`` asserts, since the reset tree spans a smaller core. The delay itself was not measured.

Notes
-----

The bench's host, tier and register agents sample 0.1 or 0.25 ns after their clock edge and expect what that edge launched. With delays that holds only if their clocks arrive later than the block's, as the channel controllers' clocks are balanced with the block's tree. The top therefore delays the bench's ``bench_clk`` and ``ahb_clk`` by 0.8 ns in the runs with delays. The slowest output at SS settles at most 0.84 ns after the pin edge (the specification's 350 ps of insertion and 489 ps from the clock pin of ``u_issue_fast/cmd_mask[5]`` to ``fast_cmd_mask[5]``, timed on the same database), and the agents' inputs, launched 0.9 ns after the pin edge, met every setup check outside the pauses. The same top with the delay and without SDF passes on the RTL and on the netlist.

The timing checks are written to a report, and their notifiers rest, so they do not change the simulation. Outside the power-on reset and the synchronizers' first stages, every violation falls between the end of a drain and the first request after the switch, on the response input buffers (``u_resp/buffer_beat`` and its neighbors), which load every cycle and are read only with a valid. During the pause the block runs on its new source while the bench's agents still run on the old one until the bench moves to the new bin. The script fails on any other violation, and there was none.

``make check-rate-switch-bad`` runs the check on two spoiled muxes, and both fail. With ``tests/cases/rate_switch_mux_no_wait.patch`` each gate follows the select at once, and the switches to ``clk_mc_hi`` leave low phases of 232 and 428 ps. With ``tests/cases/clk_mux_no_wait.patch`` only the wait on the other side goes, no phase is short, and both gates are seen open together in both switches to ``clk_mc_hi``.

Unchecked: the SDF leaves out 42 arcs that start at an output pin (the full adders' CON to SN), because a specify path cannot start there, and the simulator applied 214,041 of its 215,039 interconnect delays, with none unresolved. The other 998 were not looked into. The ``rate`` run has one seed and one phase relation between the three clocks, while the mux's own simulation covers eight seeds. The runs with delays take the mode ``func_hi`` for the constraints' slews and loads.
