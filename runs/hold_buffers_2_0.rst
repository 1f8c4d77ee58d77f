Hold buffers of release 2.0
===========================

The first layout of release 2.0 (commit ``dc0d9ef``, run ``hold-t1``) has 4,592 hold buffers by
``scripts/buffer_report.py``: 2,478 flop to flop, 1,650 on scan inputs and 464 flop to macro. The clock tree
stage put in 1,608 of them, the repair on global routes 1,633 and the ``scan_shift`` round of the repair stage
1,351. The ``func_hi_7200`` round added none. Each buffer of the flop to flop class was traced to the worst
early path through it in ``func_hi_7200`` and ``scan_shift``, at FF and SS on extracted parasitics, by
``scripts/hold_paths.tcl``, which runs like a flow stage with ``HOLD_DB``, ``HOLD_MODE`` and ``HOLD_OUT`` set,
and ``scripts/hold_paths.py``, which reads its files with the connectivity of ``flow/cut_dump.tcl``. A buffer is
judged by the path with the least slack, and its need is that slack with the hold buffers on the path taken
out.

Cause
-----

The class is named by its endpoint, and 2,470 of its 2,478 buffers pad paths from input ports. Host request
data, address, mask and tag go into the request store (``u_host_if/entry_*``) and tier response data into the
response buffers (``u_resp/buffer_*``), and both are banks behind clock gates. Every one of these paths binds in
``scan_shift`` at FF. The input's minimum delay is 0 from the mean clock arrival, so the reference clock path takes
the early derate and the capture clock path the late one over their whole length, with no common path to
credit. In shift the scan clock runs 220 um from its pin at the west end to the mux, through a BUFx4 and two
INVx3 of the RVT set that repair placed on the net and then the combining gate, which takes 141 ps at FF
against 28 ps for ``clk_mc_hi``. The 5% derates on about 270 ps of insertion then put 27 ps between the
reference and the capture clock, of a skew of 37 ps. With 1.5 ps of library hold time and 8 ps of uncertainty,
against 25 ps of wire and input buffer, a typical path is 31.5 ps short of the 10 ps margin and takes three
buffers. The same paths are 17.9 ps short in ``func_hi_7200`` at FF.

Only 10 ps of the skew is a difference in arrival at nominal delay. The gated branches are not behind the
ungated ones. A gated branch has five buffers, the gate and none or one buffer after it (or three before and
two after), and an ungated one has six or seven. At FF the registers of a gate arrive on average 0.7 ps before
the ungated ones, and the 10th to 90th percentile of the 418 gates runs from 3.3 ps before to 3.7 ps after.
Paths between registers are therefore few. No buffer pads a short path within one bank, two pad paths from an
ungated register to a gated one (the tracker's third stage), four pad paths from the request store to the slow
issue queue, and two pad the write data of the remap tag SRAM. ``scripts/buffer_report.py`` counts those two
as flop to flop because its walk stops after 64 cells. Of these eight and the 15 on ports into ungated
registers, 15 have more than the margin without their buffer on the final parasitics, so the estimates of the
earlier stages put them in.

.. list-table:: Flop to flop hold buffers of ``hold-t1`` by group, binding path at FF (medians, ps)
   :header-rows: 1

   * - Group
     - Buffers
     - Ends
     - Capture branch
     - Skew (at nominal delay)
     - Own data delay
     - Slack without the buffers
   * - port to a gated bank
     - 2,455
     - 1,008
     - 5 + gate + 0 (1,692), 5 + gate + 1 (589), 4 + gate + 1 (174)
     - 37.0 (10.0)
     - 24.9
     - -21.5 (-33.7 to -10.1)
   * - port to an ungated register
     - 15
     - 14
     - 2 on ``clk_fab`` (9), 6 (6)
     - 11.7 (3.3)
     - 32.9
     - +10.6 (+6.4 to +19.1)
   * - request store to slow issue queue
     - 4
     - 4
     - 6, launch 5 + gate + 1
     - 17.8 (12.1)
     - 70.2
     - +38.1
   * - ungated to gated register
     - 2
     - 2
     - 4 + gate + 2
     - 19.2 (13.6)
     - 46.4
     - +17.1
   * - remap tag SRAM write data
     - 2
     - 2
     - 6
     - 8.4 (7.6)
     - 77.5 (50 ps macro hold)
     - +11.1
   * - short path within one bank
     - 0
     -
     -
     -
     -
     -

The typical path of the large group in ``hold-t1``, at FF in ``scan_shift``, with the clock lines of the tree
left out:

.. code-block:: text

   0.65    0.65 ^ scan_clk (in)
  25.35   26.00 ^ rebuffer6225/Y (BUFx4_ASAP7_75t_R)
  25.60   51.60 v rebuffer606/Y (INVx3_ASAP7_75t_R)
  32.02   83.62 ^ rebuffer605/Y (INVx3_ASAP7_75t_R)
  57.55  141.18 ^ u_clk_mux/u_combine/Y (AO211x2_ASAP7_75t_SL)
   0.77  251.83 ^ u_host_if/host_rsp_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  251.83 v input external delay
  16.51  268.89 v hold13566/Y (BUFx4_ASAP7_75t_R)
  16.45  285.34 v hold13567/Y (BUFx4_ASAP7_75t_R)
  18.78  304.13 v input8329/Y (BUFx4_ASAP7_75t_R)
  19.16  323.28 v hold15065/Y (BUFx4_ASAP7_75t_R)
         323.32   data arrival time

  16.23  286.36 ^ u_resp/g_channel[1].g_entry[0].u_beat_gate[25]/u_cell/GCLK (ICGx2_ASAP7_75t_SL)
   0.90  287.27 ^ u_resp/buffer_beat[718]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.00  295.27   clock uncertainty
   5.97  301.24   library hold time
         22.09   slack (MET)

Levers
------

Balancing the gated branches gains nothing. With every gate's registers moved to the mean arrival of the
ungated ones, and the port reference with them, the paths would need 66 buffers more, because the gates of the
port banks sit 1 to 2 ps early.

The margin is the lever that counts. By path delays the class needs 1,844 buffers at 10 ps, 1,582 at 5 ps,
1,463 at 2 ps and 1,377 at 0 ps, about 48 buffers for each ps between 10 ps and 2 ps. The layouts of the two
trials below give the same need within 3%. The flow places more than that, and 634 of the 2,478 could go at the
present margin. Three hold repairs each add whole buffers of 12 ps to 19 ps at FF, and the repair stage pads
ends that meet its margin too. Of the ends that had 10 ps to 14 ps before its ``scan_shift`` round, 528 of 622
were reached by a new buffer, and at a margin of 2 ps still 533 ends with 10 ps or more were, 159 of them by a
buffer of their own.

Sign-off reads hold at FF within about 1 ps of the flow (+14.4 ps in run ``signoff-1e855c2`` against +14.6 ps in
``route-floor-88``), so a margin of 2 ps keeps a hold check at or above 1 ps there. Two trials ran the repair
stage as the ``repair`` target does, on a copy of the routed database, with ``REPAIR_HOLD_MARGIN`` at 5 ps (run
``hold-margin-5``) and at 2 ps (run ``hold-margin-2``) in both rounds. The 3,241 buffers of the earlier stages
stay in both. The router left no violation and no antenna violation.

.. list-table:: Repair stage at three hold margins (worst slack of SS and FF in ps, by the flow's timer)
   :header-rows: 1

   * - Figure
     - ``hold-t1`` (10 ps)
     - ``hold-margin-5``
     - ``hold-margin-2``
   * - ends under the margin at the ``scan_shift`` round
     - 646
     - 287
     - 158
   * - hold buffers added by the repair stage
     - 1,351
     - 910
     - 576
   * - hold buffers in all
     - 4,592
     - 4,151
     - 3,817
   * - flop to flop, scan input, flop to macro
     - 2,478, 1,650, 464
     - 2,415, 1,276, 460
     - 2,255, 1,106, 456
   * - ``func_hi_7200`` setup, hold
     - +42.7, +14.7
     - +42.7, +12.1
     - +42.7, +11.5
   * - ``func_hi`` setup, hold
     - +82.8, +14.7
     - +82.8, +12.1
     - +82.8, +11.5
   * - ``func_lo`` setup, hold
     - +281.9, +14.7
     - +281.9, +12.1
     - +281.8, +11.5
   * - ``scan_shift`` setup, hold
     - +768.7, +12.3
     - +768.7, +7.6
     - +768.7, +5.9

In the repair stage alone each ps of margin costs 88 buffers from 10 ps to 5 ps and 111 from 5 ps to 2 ps, of
which 13 and 53 are flop to flop. Most of the saving falls on scan inputs.

.. code-block:: text

   [INFO RSZ-0046] Found 158 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 576 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 768.729, total 0.000, hold slack 5.895, pins at or over limits 1.
   mode scan_shift setup 768.7 hold 5.9 tns 0.0 slew_violations 0 cap_violations 0

Change
------

The repair stage now has a hold margin of its own, 2 ps (``repair_hold_margin`` in ``flow/settings.tcl``, which
``flow/repair.tcl`` reads instead of ``hold_margin``). The clock tree and route stages keep 10 ps, because they repair on estimated
parasitics. The measured gain is 775 hold buffers (17%), 223 of them flop to flop, with setup unchanged in every
mode and at least +5.9 ps of hold by the flow's timer. The risk is the correlation with sign-off, which rests on
release 1.1 alone.

The largest share lies in the port paths of ``scan_shift``. Without them, 693 more buffers of the class could go
by path delays. In shift the scan flops take SI, but a D pin still captures a port in the first cycle after
``scan_en`` falls, and the specification gives no time at which the tester drives the functional inputs against
``scan_clk``. That time is needed before such an exception can have a written reason. SLVT cells on the scan
clock's entry would also shorten the derated insertion in shift. Neither was estimated further.

What was not checked
--------------------

- The counts by path delays are not timed again. They take out each buffer's delay and ignore the change of
  load and wire, so they are estimates.
- No whole flow ran at 2 ps, so the share of the clock tree and route stages (about 160 flop to flop buffers by
  path delays) is not measured, nor how the repair stage would close with 214 nets held in its ``scan_shift``
  round.
- Sign-off was not run on either trial.
- The balance estimate moves each gate's registers by their mean offset. No tree was built again.

The release layout
------------------

The release layout differs from the examined one in its netlist (the balanced combining stage of the clock mux)
and its power grid, and repairs at 2 ps. Its hold buffers, counted by ``scripts/buffer_report.py`` on the
final database (run ``flow-t4``, whose DEF equals the release run's):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - First 2.0 layout, 10 ps
     - Release 2.0, 2 ps
   * - flop to flop
     - 3,032
     - 2,478
     - 2,835
   * - flop to flop, scan input
     - 1,117
     - 1,650
     - 1,109
   * - flop to macro
     - 680
     - 464
     - 535
   * - all
     - 4,829
     - 4,592
     - 4,479

The scan inputs gained what the 2 ps margin was measured to give. The flop-to-flop class rose by 357 against the
first layout, although the margin took some of it out. In the release netlist ``scan_clk`` passes one more gate
of the combining stage (the AO21 ahead of the inverting pair), which lengthens its insertion in shift, and the
class is the port paths that bind in ``scan_shift`` at FF through that insertion, so the rise is likely that
gate's. This was not timed path by path.

