Hand-off views of the routed block
==================================

The hand-off views were built by ``make -o build/flow/final/offing_rse.gds handoff`` from the routed
database of commit ``8edc11a``, whose layout is that of commit ``bc223c1`` (run ``handoff-8edc11a``),
with three threads, and again on the layout of commit ``7603e18``, which upsizes one clock gate (run
``handoff-7603e18``, the same figures within 0.01 ps but where noted). Each functional mode and
corner had a layout session of its own, with one corner's Liberty loaded, parasitics extracted afresh,
propagated clocks and the mode's constraints less the environment's ``set_driving_cell`` line. The four
sessions and the checks took 103 s together (77 s in a first run on a quieter machine), at a peak of 1.9 GB.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - layout
     - ``offing_rse.gds``
     - 305.3 MB
   * - abstract
     - ``offing_rse.lef``
     - 323 kB
   * - timing, ``func_hi`` at SS and FF
     - ``offing_rse_func_hi_slow.lib``, ``offing_rse_func_hi_fast.lib``
     - 5.00 MB, 5.25 MB
   * - timing, ``func_lo`` at SS and FF
     - ``offing_rse_func_lo_slow.lib``, ``offing_rse_func_lo_fast.lib``
     - 5.00 MB, 5.27 MB
   * - parasitics at SS and FF
     - ``offing_rse_slow.spef``, ``offing_rse_fast.spef``
     - 93.5 MB each
   * - routed netlist
     - ``offing_rse.v``
     - 94.6 MB
   * - flat constraints of each functional mode, as timed at SS
     - ``offing_rse_func_hi.sdc``, ``offing_rse_func_lo.sdc``
     - 696 kB each
   * - constraints as signed off
     - ``constraints/*.sdc``
     - 12 kB
   * - pin order
     - ``pin_order/*.pins``
     - 123 kB

The driving cell was left out so that each arc starts at the pin. On this layout the ``func_hi`` view at
SS came out the same, byte for byte, when it was written from the committed constraints with the driving
cell, so the tool in use does not count it. The block paths of the comparison do depend on it, since they
would otherwise start behind a BUFx4.

Timing views against the block
------------------------------

``scripts/compare_views.py`` reads each view and the block's own paths, which the same session wrote for
every port of the host, tier and AHB interfaces with ``report_checks -format full_clock_expanded``. For an
input, the block's setup figure is the delay from the pin to the capturing register plus its setup time,
less that register's clock latency and the reconvergence credit, and the hold figure the reverse. For an
output, it is the arrival at the pin from the clock edge at the clock pin. The view is read at zero slew on
the clock and the data, at the constraints' load of 5 fF plus the view's own capacitance of the output pin.
Its clock-to-output arcs carry no derate, so they are scaled by the constraints' 1.05 (late) and 0.95 (early)
before they are compared, because the top applies these derates to the block's arcs as it does to every
cell. Its setup and hold checks already contain the block's derates, so they are compared unscaled. The tolerance
is 2 ps.

Three findings came out of the first comparison. The view's clock-to-output arcs carry no derate:
``fast_cmd_valid`` reads 694.82 ps in the SS view against 728.66 ps in the block, and written from
constraints without any derate its clock-to-output values were unchanged. The view holds the wire of each output's port net
as the output pin's capacitance, not in its arcs. Read at 5 fF alone, 741 output arcs were over the
tolerance, up to 74.4 ps on ``slow_cmd_data[81]``, whose port net carries 25.14 fF of wire, and the gap grew
by about 3.7 ps per femtofarad of port-net wire. A timer counts the output pin's capacitance into the load
of the arc, so the comparison does too, and every output arc then agrees within 1.2 ps. The one input
that does not agree is ``fast_rsp_valid``, whose setup the view gives 9.57 ps short at SS in both modes.

.. list-table::
   :header-rows: 1

   * - Output arcs of the ``func_hi`` SS view read
     - Arcs over 2 ps
     - Worst difference (ps)
   * - derated, at 5 fF
     - 741 of 1,964
     - -74.39 (``slow_cmd_data[81]``, max)
   * - derated, at 5 fF and the output pin's capacitance
     - 0 of 1,964
     - +1.15 (``fast_cmd_mask[13]``, max)

.. code-block:: text

   view offing_rse_func_hi_slow.lib: 3770 arcs compared, 50 without a path, tolerance 2.0 ps, 1 over
     setup  903 arcs, worst -9.57 ps at fast_rsp_valid
     hold   903 arcs, worst -0.01 ps at host_req_data[12]
     max    982 arcs, worst +1.15 ps at fast_cmd_mask[13]
     min    982 arcs, worst -0.63 ps at fast_cmd_mask[13]
   COMPARE FAIL: offing_rse_func_hi_slow.lib fast_rsp_valid setup: -9.57 ps (view 197.58 ps, block 207.15 ps)
   view offing_rse_func_hi_fast.lib: 3770 arcs compared, 50 without a path, tolerance 2.0 ps, 0 over

The worst path from ``fast_rsp_valid`` runs through the full adder ``_051467_`` (FAx1) from its CON
output to its SN output, an arc between two outputs of one cell, and reaches
``u_resp/channel_ready[0]`` at 1,275.23 ps. The path after it arrives at 1,265.66 ps, 9.57 ps
earlier, and gives exactly the view's figure, so the model writer does not follow the CON to SN arc. The
view is optimistic there: a top that drives ``fast_rsp_valid`` to the view's setup misses the block's
register by up to 9.6 ps at SS. At FF the same arc differs by 0.64 ps. This stays as a listed miss. The
comparison fails on it, so ``make check-views`` ends with an error. ``make handoff`` builds the views
and the pin order and does not run the comparison.

The 25 ports without a path are the 23 AHB write data bits that the registers do not store, ``ahb_htrans[0]``
and ``host_req_last``, which have no arc in the views either. The table gives a few arcs of each kind
(figures in ps; the view's clock-to-output arcs after the derate, and the related clock pin is
``clk_mc_hi``, ``clk_mc_lo`` in ``func_lo``, or ``clk_fab`` for the AHB port):

.. list-table::
   :header-rows: 1

   * - View
     - Arc
     - Liberty
     - Block
     - Difference
   * - ``func_hi`` SS
     - ``host_req_valid`` setup
     - 177.23
     - 177.23
     - 0.00
   * - ``func_hi`` SS
     - ``host_req_valid`` hold
     - 188.12
     - 188.12
     - 0.00
   * - ``func_hi`` SS
     - ``fast_rsp_valid`` setup
     - 197.58
     - 207.15
     - -9.57
   * - ``func_hi`` SS
     - ``fast_cmd_valid`` clock to output, max
     - 729.56
     - 728.66
     - +0.89
   * - ``func_hi`` SS
     - ``slow_cmd_valid`` clock to output, max
     - 641.83
     - 641.03
     - +0.79
   * - ``func_hi`` SS
     - ``slow_cmd_data[81]`` clock to output, max
     - 620.00
     - 620.03
     - -0.04
   * - ``func_hi`` SS
     - ``ahb_hrdata[0]`` clock to output, max
     - 269.08
     - 268.80
     - +0.28
   * - ``func_hi`` FF
     - ``host_req_valid`` setup
     - 42.21
     - 42.21
     - 0.00
   * - ``func_hi`` FF
     - ``host_req_valid`` hold
     - 132.73
     - 132.73
     - 0.00
   * - ``func_hi`` FF
     - ``fast_cmd_valid`` clock to output, min
     - 350.78
     - 350.81
     - -0.03
   * - ``func_hi`` FF
     - ``slow_cmd_valid`` clock to output, min
     - 314.76
     - 314.82
     - -0.06
   * - ``func_hi`` FF
     - ``ahb_hrdata[0]`` clock to output, min
     - 119.78
     - 119.78
     - 0.00
   * - ``func_lo`` SS
     - ``fast_rsp_valid`` setup
     - 198.86
     - 208.43
     - -9.57
   * - ``func_lo`` SS
     - ``fast_cmd_valid`` clock to output, max
     - 728.94
     - 728.05
     - +0.89
   * - ``func_lo`` FF
     - ``host_req_valid`` hold
     - 131.82
     - 131.82
     - 0.00

The fast views carry the fast clock-to-output, 415.89 ps (max) on ``fast_cmd_valid`` against 729.56 ps
at SS. Every arc of every view is in ``build/flow/handoff/compare_views.txt``.

Abstract against the DEF
------------------------

The LEF has the die size, 635.85 by 127.17 um, and all 1,952 pins of the DEF with the same layers and
rectangles to the nanometre: 696 signal pins on M5 on the north edge, 1,219 on M5 on the south edge and
35 on M4 on the west edge, and the supply pins on the mesh (VDD with 11 straps on M8 and 29 on M9, VSS
with 11 and 30). The abstract writer kept the supplies on M8 and M9, so the LEF needed no post-processing.
Each layer from M1 to M9, and the four threshold-voltage layers, has one obstruction over the whole
outline, under the pins too.

Bad inputs
----------

Each check was run once on a spoiled input and failed on it, inside ``make check-views`` and
``make pin-order``:

.. code-block:: text

   tests/cases/compare_views_pin_moved.sed (host_req_valid moved to the south edge)
   COMPARE FAIL: pin host_req_valid: 1 DEF shapes missing from the LEF (first [('M5', 551328, 126978, 551352, 127170)]), 1 LEF shapes not in the DEF (first [('M5', 551328, 0, 551352, 192)])
   tests/cases/compare_views_supply_off_m8.sed (the VDD straps on M8 taken off)
   COMPARE FAIL: pin VDD: 11 DEF shapes missing from the LEF (first [('M8', 1080, 7530, 634770, 9130)]), 0 LEF shapes not in the DEF (first [])
   COMPARE FAIL: supply pin VDD has no shape on M8
   tests/cases/pin_order_no_pins.def
   PIN ORDER FAIL: tests/cases/pin_order_no_pins.def: no PINS section
   tests/cases/pin_order_unplaced.def
   PIN ORDER FAIL: pin mc_rst_n is not placed

Both spoiled abstracts also report the ``fast_rsp_valid`` miss, since the comparison reads the views
with them. Each bad case is therefore recognized by its own line.

Clock check on the same layout
------------------------------

The project's clock check was run on the same final database, with parasitics extracted from the routing
(``make check-clocks CLOCK_DB=build/flow/final/offing_rse.odb``), for the clock figures of the integration
notes. On the layout of commit ``bc223c1`` it fails in ``func_hi`` at SS on the insertion limit, by less
than 0.1 ps:

.. code-block:: text

   mode     corner  ins. min ins. mean  ins. max    skew port off.  insertion skew  port  slvt
   func_hi  SS         288.8     313.1     350.0    61.2     +36.9  FAIL      PASS  PASS  PASS
   func_hi  FF         181.2     195.4     217.9    36.8     +22.5  PASS      PASS  PASS  PASS
   func_lo  SS         288.3     312.6     349.6    61.2     +36.9  PASS      PASS  PASS  PASS
   func_lo  FF         180.3     194.6     217.1    36.8     +22.5  PASS      PASS  PASS  PASS
   CHECK FAIL: func_hi SS: clk_mc insertion 350.0 ps is over 350 ps

The views' latest clock tree path of ``clk_mc_hi`` at SS, 321.0 ps (rise) without derate and 337 ps
with the 5% late derate, is 13 ps under the check's latest register. That difference was not traced.
On the layout of commit ``7603e18`` the clock gate behind the latest registers is upsized, and the check
passes in every mode and corner, with 288.8 to 339.8 ps at SS in ``func_hi`` (run record on clock
insertion on the routed layout).

The 88 um layout
----------------

The views were built again from the routed database of commit ``1e855c2`` (run ``handoff-1e855c2``),
with four threads, whose DEF equals that of the clean checkout of release 1.1 byte for byte. The four
sessions took about a minute and a half. Every one of the 1,952 LEF pins equals the DEF, and the two
spoiled abstracts fail as they must. Of the 3,770 arcs of each view, two are over the tolerance in every
view, both setup arcs of a response valid input:

.. code-block:: text

   view offing_rse_func_hi_slow.lib: 3770 arcs compared, 50 without a path, tolerance 2.0 ps, 2 over
     setup  903 arcs, worst -15.54 ps at slow_rsp_valid
     hold   903 arcs, worst +0.01 ps at slow_rsp_data[229]
     max    982 arcs, worst +1.06 ps at fast_cmd_data[199]
     min    982 arcs, worst -0.53 ps at host_rsp_valid
   COMPARE FAIL: offing_rse_func_hi_slow.lib fast_rsp_valid setup: -4.87 ps (view 244.79 ps, block 249.66 ps)
   COMPARE FAIL: offing_rse_func_hi_slow.lib slow_rsp_valid setup: -15.54 ps (view 139.88 ps, block 155.42 ps)
   COMPARE FAIL: offing_rse_func_hi_fast.lib fast_rsp_valid setup: -2.73 ps (view 84.12 ps, block 86.85 ps)
   COMPARE FAIL: offing_rse_func_hi_fast.lib slow_rsp_valid setup: -7.61 ps (view 38.51 ps, block 46.12 ps)

The ``func_lo`` views give the same four figures within 0.02 ps. The worst paths from both inputs run
through a full adder's CON to SN arc (``_051467_`` from ``fast_rsp_valid``, ``_081028_`` from
``slow_rsp_valid``), which points to the same cause as on the earlier layout. For ``slow_rsp_valid`` the
next path was not traced. The largest output pin capacitance is now 9.2 fF on ``slow_cmd_data[71]``, and
28.9 fF on ``scan_out[2]``, whose ports lie at the west end. ``make check-views`` fails on these four
arcs, and the integration notes give the margin that a top must keep.

Not checked
-----------

The views were not read into a top-level design, and no timing at the top was run with them. The
resets and the scan inputs have setup arcs in the views from their delay bounds, and these were not
compared. The model writer leaves out exceptions given with ``-to`` or ``-through``, which here are the
reset bounds and the clock mux's crossings, so those arcs can be tighter than the block's own. The extraction hands the timer no couplings, so the SPEF files have grounded capacitance only, and
the two corners have one set of extraction rules. The flat constraints were written in the SS session,
so their reference pins for the port budgets are the ones picked at SS. The GDS is the final stage's
file, copied unchanged. The abstract was compared with the DEF, not with the GDS. There is no timing view of
``scan_shift``.
