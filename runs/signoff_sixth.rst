Sixth whole sign-off run (release 1.1)
======================================

``make signoff`` ran from a clean checkout of commit ``1e855c2`` into an empty build folder (run
``signoff-1e855c2``). The flow rebuilt the layout from synthesis to GDS in 5 minutes, with the same DEF as
the working build of run ``route-floor-88`` byte for byte (sha256 ``620b9fe3...``), and the sign-off
itself took 69 minutes at ``-j 8``, 74 minutes in all. It is the 88 um layout of the area recovery
(``runs/area_recovery.rst``): the netlist and RTL of release 1.0, with the scan chains in columns and the
remap SRAMs a halo below the north edge. The run ended ``SIGNOFF OPEN``: 27 checks passed, and the one
open item is the die area goal, which stands in ``signoff/pending``.

.. code-block:: text

   PASS  lock size structure design bench coverage equiv rtl crossings placement lvs parasitics
   PASS  corners grid power gatesim macros drc mutants routing constrained exceptions sdc
   PASS  electrical   19 of 19 items passed, 1256 s
   PASS  slack        69 of 69 items passed, 1259 s
   PASS  clocks       24 of 24 items passed, 4133 s
   PASS  ir           2 of 2 items passed, 1914 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 40662 (at most 27200) [open: ...]
   SIGNOFF OPEN offing_rse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

+-------------------------------+-------------------+-------------------+-------------------+
| worst slack (ps)              | SS                | TT                | FF                |
+===============================+===================+===================+===================+
| ``func_hi`` setup, hold       | +70.5, +45.6      | +197.7, +25.0     | +265.6, +14.4     |
+-------------------------------+-------------------+-------------------+-------------------+
| ``func_lo`` setup, hold       | +276.3, +45.6     | +403.5, +25.0     | +471.4, +14.4     |
+-------------------------------+-------------------+-------------------+-------------------+
| ``scan_shift`` setup, hold    | +764.6, +47.1     | +801.9, +27.3     | +822.5, +14.4     |
+-------------------------------+-------------------+-------------------+-------------------+

+------------------------------------+------------------------------+------------------------------+
| figure                             | release 1.0 (signoff-dc5a3cc)| release 1.1 (signoff-1e855c2)|
+====================================+==============================+==============================+
| die                                | 635.85 x 127.17 um,          | 450.90 x 90.18 um,           |
|                                    | 80,861 um2                   | 40,662 um2                   |
+------------------------------------+------------------------------+------------------------------+
| cell area, utilization of the rows | 10,367 um2, 19.2%            | 9,593 um2, 39.3%             |
+------------------------------------+------------------------------+------------------------------+
| placed cells                       | 71,877                       | 61,549                       |
+------------------------------------+------------------------------+------------------------------+
| wire                               | 1,566 mm                     | 659 mm                       |
+------------------------------------+------------------------------+------------------------------+
| ``func_hi`` setup at SS, hold at FF| +24.2 ps, +10.6 ps           | +70.5 ps, +14.4 ps           |
+------------------------------------+------------------------------+------------------------------+
| register skew, port skew           | 45.5 ps, 24.3 ps             | 35.1 ps, 14.8 ps             |
+------------------------------------+------------------------------+------------------------------+
| clock slew at TT                   | 31.2 ps                      | 26.1 ps                      |
+------------------------------------+------------------------------+------------------------------+
| static IR drop, VDD and VSS        | 2.73%, 2.58%                 | 2.83%, 2.75%                 |
+------------------------------------+------------------------------+------------------------------+
| power on the workload at TT        | 67.96 mW (35.75 mW SRAMs)    | 60.92 mW (35.48 mW SRAMs)    |
+------------------------------------+------------------------------+------------------------------+
| sign-off run time                  | 2 h 26 min                   | 69 min                       |
+------------------------------------+------------------------------+------------------------------+

The rest is unchanged: 81,414 timed endpoints, 31 exceptions over 9,503 endpoints, no router violation,
coverage of 99.34% of lines and 98.84% of branches, 28 of 30 mutants caught (control 20 of 20, the same
two survivors), and gate-level simulation of all 12 bench runs on both netlists from every start. The
power fell by 7.0 mW with the wire, 1,566 to 659 mm. The IR drop rose by 0.10 and 0.17 points, since a
smaller core feeds the same power through fewer stacks, and every strap stays in place.

The figures of the run are in ``runs/signoff.csv``. The project's checks on the same layout: the clock
check passes in every mode and corner (run ``clocks-1e855c2``), the scan shift simulation passes all 16
chains (``scan-shift-1e855c2``), and the hand-off views build, with every view arc within 2 ps of the
block but the setup of ``slow_rsp_valid`` and ``fast_rsp_valid`` at SS (``handoff-1e855c2``). The rate
switch check fails with delays on high phases of 583 to 587 ps (``rate-switch-1e855c2``).

Open: the die is 40,662 um2 against the goal of 27,200, and the utilization 32.1% at the start against
52%. Both stay on the pending list, with the upright SRAMs as their cause.
