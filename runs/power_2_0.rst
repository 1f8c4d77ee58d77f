Power of release 2.0
====================

Release 2.0's routed layout was rebuilt with ``make final`` from commit ``746c870``, whose RTL, constraints
and layout scripts equal those of ``b4f4965`` (run ``rebuild-2.0``). Its final DEF has the sha256
``94e29a5d9cb123fd...`` of run ``signoff-b4f4965``, so it is the release layout byte for byte. Sign-off's
power check ran on it alone (``signoff run signoff/offing_rse.toml --only power``, run ``power-2.0``) and gave
64.092 mW, as in the release run. The groups below come from sign-off's instance table, read by
``scripts/power_groups.py`` with the connectivity of ``flow/cut_dump.tcl``. Every figure through the SRAMs
rests on the kit's abstract macro views and is an estimate.

By kind
-------

.. list-table:: Run ``power-2.0``, workload run whole at 1.111 ns in ``func_hi_7200``, TT (mW)
   :header-rows: 1

   * - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - 64.092
     - 42.598
     - 11.342
     - 0.952
     - 6.392
     - 11.566
     - 9.191
     - 36.944

By group
--------

The instance table sums to 54.892 mW. The remaining 9.200 mW is the specification's own macro power (2.0 mW per
256x128 macro, 0.8 mW per register file), which sign-off adds to each macro.

.. list-table:: Run ``power-2.0`` by group
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - seven macros, with the specification's 9.2 mW
     - 7
     - 36.944
   * - of it, the eleven macro clock pins
     -
     - 26.604
   * - clock tree buffers
     - 990
     - 5.619
   * - clock muxes and the scan clock's entry
     - 16
     - 0.015
   * - bank clock gates
     - 418
     - 0.759
   * - registers behind a clock gate
     - 5,086
     - 2.610
   * - registers on the free tree
     - 7,348
     - 8.950
   * - hold buffers
     - 4,479
     - 0.833
   * - the rest (logic, repair and port buffers, ties, taps and fill)
     -
     - 8.362

Each macro clock pin draws 1.345 pJ on every transition. It toggles on every cycle, 1.798 transitions per ns, so
every pin draws 2.419 mW whatever its enable says, and the eleven pins draw 26.6 mW, 72% of the macro power.

Access duty
-----------

``scripts/access_duty.sh`` runs the bench's workload on the RTL at 1.111 ns with a probe that counts, at every
``clk_mc`` edge, the enables of each macro's access (``tests/power/access_duty_tb.sv``, run ``duty-2.0``). The
four register files share their enables.

.. list-table:: Access duty of each macro clock pin (run ``duty-2.0``, 11,645 cycles; window 8,859 cycles)
   :header-rows: 1

   * - Clock pin
     - Enable
     - Whole run
     - Mixed traffic window
   * - ``u_remap_tag`` ``clk``
     - ``tag_enable``
     - 36.9%
     - 39.6%
   * - ``u_remap_loc0`` ``clk``
     - ``loc0_enable``
     - 56.3%
     - 67.7%
   * - ``u_remap_loc1`` ``clk``
     - ``loc1_enable``
     - 34.7%
     - 39.6%
   * - ``u_linebuf0`` to ``3`` ``wclk``
     - ``write_enable``
     - 43.6%
     - 57.0%
   * - ``u_linebuf0`` to ``3`` ``rclk``
     - ``read_enable``
     - 43.8%
     - 57.1%

A gate that passes exactly these cycles would save 2.419 mW x (1 - duty) per pin: 15.1 mW over the whole run,
which would bring the workload to about 49.0 mW against the goal of 54.0 mW. The workload's gate-level run in
sign-off shows the same duties on ``ren_in`` and ``wen_in`` (43.8% and 43.4% of the time high).

The mixed traffic window alone (``signoff/offing_rse_window.toml``, run ``window-2.0``) draws 63.164 mW.

Hold buffers
------------

``scripts/buffer_report.py`` on the release layout (run ``trace-2.0``) counts 4,479 hold buffers: 2,835 flop to
flop, 1,109 on scan inputs and 535 flop to macro, as the release record gives. ``scripts/hold_paths.tcl`` in
``func_hi_7200`` and ``scan_shift`` and ``scripts/hold_paths.py`` then trace every flop-to-flop buffer to its
binding path.

.. list-table:: Flop-to-flop hold buffers of the release layout by group (run ``trace-2.0``, medians in ps)
   :header-rows: 1

   * - Group
     - Buffers
     - Ends
     - Binding
     - Slack without the buffers, ``scan_shift`` FF
     - The same, ``func_hi_7200`` FF
   * - port to a gated bank
     - 2,826
     - 1,164
     - ``scan_shift`` FF, every one
     - -28.7 (-41.2 to -13.3)
     - -8.4
   * - remap tag SRAM write data
     - 4
     - 4
     - ``func_hi_7200`` FF
     - +8.0
     - +8.0
   * - port to an ungated register
     - 4
     - 4
     - ``scan_shift`` FF
     - +13.0
     - +33.2
   * - ungated to gated register
     - 1
     - 1
     - ``func_hi_7200`` FF
     - +22.5
     - +22.6

The 357 buffers that the release layout has over the first 2.0 layout lie in the port group too, which grew from
2,455 to 2,826. In shift the reference of those ports launches at 250.9 ps at FF (early) and the gated banks
capture at 295.9 ps (late), 45.0 ps apart, of which 17.7 ps is a difference at nominal delay and the rest the
derates. The scan clock reaches the mux output 139.7 ps after its pin at FF, through an INVx2, an INVx3 and a
BUFx2 of the RVT set that repair put on the bare 220 um net, then the AO21 and the inverting pair of the
combining stage. A path carries 3 or 4 buffers of about 16 ps, 51.4 ps in all, and ends at +23.6 ps, because the
clock tree and route stages pad to 10 ps on estimated wires with whole buffers.

Causes, and what follows
------------------------

- The macro clock pins are the largest share: 26.6 mW, of which about 15 mW is spent in cycles without an access.
  This is a property of the kit's abstract views, which charge each clock transition whatever the enable says.
- The clock tree (5.6 mW) and the registers on the free tree (9.0 mW against 2.6 mW for the gated ones) are the
  next shares. The free registers are the banks whose enable depends on a port's ready or on the cycle-3
  decision, which keep load enables because a gate's enable is checked some 200 ps ahead of the flops' edge
  (design review row R21), so the report shows no cause for a change there.
- Hold buffers draw 0.83 mW. Most of them pad port paths into gated banks in shift, where the cause is the
  derated shift insertion with the scan clock's RVT entry.
