RTL setup timing at placement
=============================

The placed design missed the 1,176 ps clock of func_hi at the slow corner (SS, 0.63 V, 100 C, 5%
OCV, scan flops in, ideal clocks). Run ``rtl-timing-before`` repeats ``place-upright-adjacent``, the
same RTL on the present flow, and gives a worst setup slack of -177.5 ps and a TNS of -43.8 ns over
1,469 endpoints. The worst path ran from the lookup register through the held-row match and the tag
compare to the cycle-3 tag:

.. code-block:: text

   Startpoint: u_remap/lookup_q[6]$_DFFE_PP_
   Endpoint: u_tracker/s3_tag[0]$_DFFE_PP_
       27   17.8   44.5   57.0  324.1 v _077367_/Y (AND2x6_ASAP7_75t_R)
        3    2.7   32.4   91.4  415.4 v _077425_/Y (AO222x2_ASAP7_75t_R)
                 82.7   22.5 1275.0 v u_tracker/s3_tag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              -177.5   slack (VIOLATED)

Each failing endpoint is counted in the group of its worst path.

+--------------------------------------------------+-----------+----------+------------+
| group                                            | endpoints | worst ps | TNS ns     |
+==================================================+===========+==========+============+
| tier port ready into the command buffer          | 1,159     | -93.3    | -36.89     |
+--------------------------------------------------+-----------+----------+------------+
| lookup register to the cycle-3 tag               | 2         | -177.5   | -0.34      |
+--------------------------------------------------+-----------+----------+------------+
| cycle-3 decision or swap command into the buffer | 35        | -76.3    | -0.61      |
+--------------------------------------------------+-----------+----------+------------+
| deferred swap search to the SRAM address         | 50        | -74.0    | -1.50      |
+--------------------------------------------------+-----------+----------+------------+
| older readers to the line buffer mask            | 182       | -45.5    | -3.92      |
+--------------------------------------------------+-----------+----------+------------+
| answer search to the host response register      | 41        | -36.5    | -0.53      |
+--------------------------------------------------+-----------+----------+------------+

Every group had one cause, a search or a late select placed in front of a wide enable or a wide
multiplexer. The slow port's ready arrives 650 ps into the cycle and passed through the buffer's
bypass, allocation and release logic, eight gates, before a buffer tree to some 1,600 entry and
port register flops. In cycle 2 the held-row set match chose a 67-bit row before the tag compare, and
the way hit then chose the tag through a priority chain. The write-out search included the slot
held by cycle 3, so the tracker's slot reached the command address and, through the push select, the
buffer's address compare. The deferred swap, the answer and the free entry were found by priority
chains 32 entries long, which synthesis kept as chains. The older-reader check of 32 entries
selected the line buffer's write data and mask, and the response arbitration reached the enables of
the host response queue.

The fixes follow the same pattern and leave the function and the hit latency of four cycles as
they were. The command buffer now loads its free entries in every cycle and compares a new address
once for each pusher, so the ready and the push decision reach only a few control bits and the
port register's enable. The port register's wide fields load whenever the port is free, while
``cmd_write`` and ``cmd_last`` keep the exact enable. Cycle 2 compares the SRAM row and both held rows
at once and chooses among the results, and forms the way and tag by AND-OR from one-hot hits. The
swap slot probe registers the slot's members and bank into cycle 3. The broadcast group is matched a
cycle early, with an assertion that it holds. The answer, the deferred swap, the next write-out and
the next swap reads are chosen a cycle ahead from registers, by a halving search in place of the
chains. The older-reader flag is registered, which can delay a merge by one cycle. A free swap slot
takes the offered fields in every cycle, so a start sets only its active bit. The response router
registers each beat before the host port's queue. The engine core microarchitecture gives the
reasons why each early choice stays true.

+---------------------------+-------------------------+------------------------+
| figure                    | ``rtl-timing-before``   | ``rtl-timing-after``   |
+===========================+=========================+========================+
| cells after synthesis     | 58,900                  | 60,575                 |
+---------------------------+-------------------------+------------------------+
| registers                 | 12,531                  | 12,878                 |
+---------------------------+-------------------------+------------------------+
| worst setup slack         | -177.5 ps               | +25.6 ps               |
+---------------------------+-------------------------+------------------------+
| TNS                       | -43,802.7 ps            | 0.0 ps                 |
+---------------------------+-------------------------+------------------------+
| failing endpoints         | 1,469                   | 0                      |
+---------------------------+-------------------------+------------------------+
| worst hold slack          | 19.8 ps                 | 13.7 ps                |
+---------------------------+-------------------------+------------------------+
| placed area               | 15,861 um2              | 15,865 um2             |
+---------------------------+-------------------------+------------------------+

The latest path after the fixes runs from ``slow_cmd_ready`` to the slow port register's enable,
with 25.6 ps to spare, and only four groups of paths have less than 60 ps. The cycle-3 decision into
the tracker entry states came next at 23.4 ps until cycle 3 was made to write the answer fields of
its entry in every cycle, which leaves only the entry state behind the decision. Both runs were
repeated with the same figures.

The core smoke test passed for seeds 1 to 30, and 48 random runs of it in Verilator passed at
``TRACKER_DEPTH`` 24, 32 and 48. The four-state reset check passed with no unknown control output.
A first version loaded ``cmd_write`` and ``cmd_last`` whenever the port was free, and that check
found them unknown in 16,232 samples, so they were given back their exact enable. The placed
netlist was proved equal to the RTL in both steps of the equivalence check. Three edits to a copy of
the RTL were run through the smoke test. A moving broadcast group fails the new assertion, and a
merge that ignores older readers fails the data check. Removing the broadcast passed 12 seeds, which
the engine core microarchitecture lists as an open point.

The sign-off bench check ran on both RTL versions with one copy of the testbench. Before the fixes
16 of 17 items passed. The resets run failed at 9,144.88 ns with ``META_BASE reads 0x04500000,
neither 0x05500000 nor 0x0aa00000`` after ``fab_rst_n`` in cycle 2 of a register write. After the
fixes all 17 passed. The register file was not changed. The run's traffic moved in time (the last
port transfer before the first switch went from 3,937 ns to 4,077 ns), so the pass is no evidence
that this fault of the register crossing is gone. The bench figures of hit latency (4 cycles) and of
cycles per line (2.00 for writes and reads) are unchanged. Its rate switch bound went from 24.1 to
30.1 cycles of clk_mc_lo. That bound runs from the last port transfer to the end of the STATUS read
that shows the switch, and a STATUS read takes 20 ns, about 12 such cycles.

Two runs on an intermediate version of the RTL did not repeat. Synthesis of the same sources gave
60,320 cells once and 59,298 the next time. The first netlist also diverged in the incremental
global placement after scan stitching, where the overflow rose from 0.150 to 0.319 and the
half-perimeter wirelength ended at 3.33 m against 1.44 m, with a placed slack of -866.2 ps. The
second gave +1.3 ps.

All figures come from placement with ideal clocks and placement parasitics, on the macros'
typical-only timing views, so they are estimates. Clock tree, routing, func_lo, scan_shift and the
fast corner were not run, and coverage and mutants were not run either.
