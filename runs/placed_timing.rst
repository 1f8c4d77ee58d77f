Placed timing
=============

Setup and hold after detailed placement of the kept floorplan (run ``place-upright-adjacent``) were
timed at SS in func_hi, with scan flops, the clock mux gates, 5% derates early and late, 10% on the
macros and the specification's uncertainty, and with ideal clocks and estimated wires.

+-------------------+-------------+--------------+
| group             | worst slack | note         |
+===================+=============+==============+
| clk_mc setup      | -177.5 ps   | TNS -43.8 ns |
+-------------------+-------------+--------------+
| clk_fab setup     | +877.6 ps   |              |
+-------------------+-------------+--------------+
| clk_mc_hi setup   | +399.4 ps   | mux chain    |
+-------------------+-------------+--------------+
| crossings, resets | +196.6 ps   | max delay    |
+-------------------+-------------+--------------+
| hold, all groups  | +19.8 ps    |              |
+-------------------+-------------+--------------+

The two worst paths of clk_mc do not come from the floorplan. The first runs from the remap lookup
register through 24 gates to the tracker's stage-3 tag, with no wire longer than a few microns:

.. code-block:: text

   Startpoint: u_remap/lookup_q[6]$_DFFE_PP_
   Endpoint: u_tracker/s3_tag[0]$_DFFE_PP_
   -177.5   slack (VIOLATED)

The second starts at the ``slow_cmd_ready`` pin, which reaches the issue queue's load enables
through logic (``port_free = !cmd_valid || cmd_ready`` in ``rse_issue``), so that 45% of the period
remains for ten gates and a fan-out of 46:

.. code-block:: text

   646.8  646.8 v input external delay
   1191.6 ^ u_issue_slow/entry_addr[49]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -93.3   slack (VIOLATED)

Both need work in the RTL: a pipeline stage in the tag path, and a register on the ready input as the
rule for the block edge asks. The placement stage itself repairs only slew, capacitance and fan-out;
timing repair follows the clock tree.

The RTL changed while the flow was being built. On later RTL the same flow placed with a worst clk_mc
slack of -11.9 ps (run ``ci-clean``), then +24.7 ps (run ``place-latest``, 59,570 cells), and the
last CI run gave +25.6 ps with no negative slack and hold at +13.7 ps (run ``ci-final``). The ready
input of the slow tier still reaches the issue queue through logic, and leads the synthesis
estimate there.
