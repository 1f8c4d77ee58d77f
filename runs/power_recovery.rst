Power recovery of release 2.1
=============================

The first report (run record on the power of release 2.0) put 26.6 mW of release 2.0's 64.09 mW into the
eleven macro clock pins, which toggle in every cycle, and showed that the flop-to-flop hold buffers pad port
paths into gated banks in ``scan_shift`` at FF. Four trials followed, each a whole flow to GDS on eight threads
and sign-off's power check on its layout. Every power figure is sign-off's ``power_mw`` on the workload run
whole at 1.111 ns in ``func_hi_7200``, at TT, and rests on the kit's abstract macro views, so it is an estimate.

Macro clock gates
-----------------

Each wrapper gates its macro's clock pins by their access enables (``clk`` by ``enable``, ``wclk`` by
``write_enable``, ``rclk`` by ``read_enable``), with ``scan_en`` as the test enable. Trial ``gates-t1`` changed the
RTL alone. The locked bench passes all 12 runs on it, and the clock pins now toggle only in access cycles.

.. code-block:: text

   u_linebuf/u_linebuf0/u_macro         2.280  rclk 0.787, 1.058; wclk 0.780, 1.049
   u_remap/u_remap_loc0/u_macro         1.536  clk 1.029, 1.384
   clock pins in all                   11.592
   figures: power_mw=48.567

The pins' transitions per ns give duties of 43.8% (``rclk``), 43.4% (``wclk``), 57.2% (``loc0``), 35.6% (``loc1``)
and 37.9% (``tag``), within one point of the duties measured on the RTL. The clock pins fall from 26.60 mW to
11.59 mW, and the block from 64.09 mW to 48.57 mW. The enable paths did not bind: ``func_hi_7200`` setup by the
flow's timer was +38.0 ps, against +37.5 ps on release 2.0's layout.

The tree builder first put one buffer between each macro gate and its pin. From ``gates-t2`` on, the gates stand
in a 3 um box beside their macro's clock pins and get no tree of their own, so each pin is one gate and a few um
from the tree. On ``gates-t4`` the eleven pins arrive 262.7 to 277.0 ps after the clock pin at SS, within the
registers' 256.2 to 289.4 ps, and 153.8 to 166.2 ps at FF (``make check-clocks``, which now holds the macro pins to
the insertion and skew limits and lists both pins of each register file).

Hold at its cause
-----------------

Two changes went in together in ``gates-t2``. The clock tree stage lays ``scan_clk``'s 220 um entry from its pin
to the mux as three SLVT BUFx8 repeaters and holds them. Each host and tier data input whose port buffer drives
D pins of gated registers gets one HB4xp67 delay cell (about 40 ps at FF) after the port buffer, in front of those
pins, and the cell is held so that no repair resizes it. The kit's delay cells are barred from the repair by the
exclusion of every xp cell, so they are placed by this step alone.

The delay cells worked at once (827 cells in front of 2,208 gated inputs, the flop-to-flop class down from 2,835
to 695), but ``func_hi_7200`` setup fell to +7.5 ps. The worst path, ``fast_cmd_ready`` into
``u_issue_fast/cmd_mask[5]``, carried two hold buffers (77.5 ps at SS) put in by the ``scan_shift`` round. The
scan clock's path showed why:

.. code-block:: text

   2.0 ^ scan_clk (in)
  13.4 v rebuffer32816/Y (INVx3_ASAP7_75t_R)
  51.5 v rebuffer28550/Y (BUFx2_ASAP7_75t_R)
  78.9 ^ rebuffer19870/Y (CKINVDCx20_ASAP7_75t_R)
 111.5 ^ scan_clk_entry_131936/Y (BUFx8_ASAP7_75t_SL)
 ...
 200.0 ^ u_clk_mux/u_combine/Y (INVx3_ASAP7_75t_SL)

The placement stage's repair had already buffered the bare port net with RVT cells, ahead of the repeaters, so the
entry took 200.0 ps at FF against 139.7 ps on release 2.0's layout, and the longer derated shift insertion padded
ports into ungated registers too. Holding the port net after the tree (``gates-t3``) left those cells in place
(213.2 ps, setup +20.0 ps). In ``gates-t4`` the net is held from the floorplan on, and the clock tree stage frees
it only to lay the repeaters:

.. code-block:: text

   5.2 ^ scan_clk (in)
  21.9 ^ scan_clk_entry_132320/Y (BUFx8_ASAP7_75t_SL)
  42.1 ^ scan_clk_entry_232319/Y (BUFx8_ASAP7_75t_SL)
  64.6 ^ scan_clk_entry_332318/Y (BUFx8_ASAP7_75t_SL)
  91.7 ^ u_clk_mux/u_combine_lo/Y (AO21x1_ASAP7_75t_SL)
 104.8 ^ u_clk_mux/u_combine/Y (INVx3_ASAP7_75t_SL)

The router left no violation and no antenna violation on any of the four layouts. The functional padding on the
same port paths, about 8 ps short at FF in ``func_hi_7200``, is covered by the same delay cell, since one cell
gives more than the shift need.

.. list-table:: Trials (flow's timer on extracted parasitics; hold buffers by ``scripts/buffer_report.py``)
   :header-rows: 1

   * - Figure
     - Release 2.0 (``rebuild-2.0``)
     - ``gates-t1``
     - ``gates-t2``
     - ``gates-t3``
     - ``gates-t4``
   * - change
     -
     - macro gates
     - repeaters, delay cells, gate boxes
     - port net held after the tree
     - port net held from the floorplan
   * - ``power_mw``
     - 64.092
     - 48.567
     - 48.497
     - not run
     - 48.132
   * - scan clock pin to mux output, FF
     - 139.7 ps
     -
     - 200.0 ps
     - 213.2 ps
     - 104.8 ps
   * - ``func_hi_7200`` setup, hold
     - +37.5, +10.9 ps
     - +38.0, +10.6 ps
     - +7.5, +11.5 ps
     - +20.0, +11.5 ps
     - +29.6, +10.0 ps
   * - ``scan_shift`` hold
     - +10.9 ps
     - +7.6 ps
     - +5.4 ps
     - +5.5 ps
     - +6.6 ps
   * - hold buffers: flop to flop, scan input, flop to macro
     - 2,835, 1,109, 535
     - 2,176, 1,093, 628
     - 695, 1,036, 423
     - not counted
     - 114, 1,225, 456
   * - hold buffers in all, and delay cells
     - 4,479
     - 3,897
     - 2,154 and 827
     - not counted
     - 1,795 and 811
   * - clock insertion at SS, worst
     - 269.4 ps
     - 288.2 ps
     - 275.8 ps
     - 277.8 ps
     - 289.4 ps

The hold path scripts on ``gates-t4`` leave 114 flop-to-flop buffers, 100 of them still on port paths into gated
banks (94 ends, one buffer on most). In shift at FF the port reference now launches at 223.8 ps (early) and the
gated banks capture at 263.6 ps (late), 39.8 ps apart, against 250.9 ps, 295.9 ps and 45.0 ps on release 2.0's
layout, so the entry took 5.2 ps off the skew. The delay cell makes those paths' own delay 57.7 ps (median),
against 25.2 ps, and 10.9 ps of slack remains without the buffers.

``gates-t4`` is the layout of release 2.1: the release run's final DEF equals it (sha256 ``66fab9a0...``).

.. list-table:: Power by group, release 2.0 and ``gates-t4`` (mW)
   :header-rows: 1

   * - Group
     - Release 2.0
     - ``gates-t4``
   * - seven macros, with the specification's 9.2 mW
     - 36.944
     - 21.927
   * - of it, the eleven clock pins
     - 26.604
     - 11.592
   * - clock tree buffers (990 and 865 cells)
     - 5.619
     - 5.248
   * - bank and macro clock gates
     - 0.759
     - 0.870
   * - registers behind a clock gate, on the free tree
     - 2.610, 8.950
     - 2.604, 8.945
   * - hold buffers and delay cells
     - 0.833
     - 0.450
   * - the rest
     - 8.362
     - 8.071
   * - total
     - 64.092
     - 48.132

The hold change saves 0.4 mW in the hold cells and, with 125 fewer tree buffers, 0.4 mW in the tree. The hold
cells draw little because most of them sit on data that toggles at the line rate or less.

Tree and banks
--------------

The first report showed no cause for a change to the tree or the banks. The free registers are the banks whose
enable depends on a port's ready or on the cycle-3 decision, which keep load enables (design review row R21),
and the tree's power follows its 12,440 sinks. Neither was changed.

What was not checked
--------------------

- ``gates-t3`` had no power run and no buffer count, since its cause was read from its scan clock path alone.
- The counts of the trials come from the flow's own timing, not from sign-off. The release run gives sign-off's.
- The clock insertion at SS rose by about 20 ps with the macro gates (``gates-t1`` already), while staying under
  the 350 ps limit in every functional mode. Its cause in the tree builder was not traced.
