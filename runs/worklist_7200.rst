Work list at 900 MHz
====================

Release 1.2's routed layout (commit ``a4b5537``, DEF sha256 ``dd31068a...``, rebuilt from its commit by
``make release-1.2``) was timed in the mode ``func_hi_7200`` before any change of release 2.0: clk_mc_hi and
clk_mc at 1,111 ps, setup uncertainty 33.3 ps, the port shares of ``func_hi``. ``make worklist`` runs
sign-off's slack check on it (configuration ``offing_rse_1_2_at_7200``, which signs nothing off) and the
flow's timer on the same database, and groups every endpoint by unit and kind
(``scripts/short_endpoints.py``, ``flow/short_endpoints.tcl``). Run ``worklist-a4b5537``.

Short endpoints
---------------

Sign-off's timing at SS finds 6 of 26,197 setup endpoints short, by 70.8 ps in all, and every one is a
counter of the register file. Hold at FF has no endpoint under +10 ps (worst +14.4 ps, as in ``func_hi``).

.. code-block:: text

   fail setup/func_hi_7200/SS: -0.020903 ns (at least 0), u_regs/count_tracker_full_value[0]$_DFFE_PP_/QN to
   u_regs/count_tracker_full_value[29]$_DFFE_PP_/D; 6 of 26197 endpoints miss, by 0.0708 ns in all

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
   * - ``u_regs/count_tracker_full_value[29]``
     - ``count_tracker_full_value[0]``
     - -20.9
   * - ``u_regs/count_tracker_full_value[28]``
     - ``count_tracker_full_value[0]``
     - -17.1
   * - ``u_regs/count_tracker_full_value[31]``
     - ``u_mc_rst_sync/stage[1]`` (the synchronized reset, through the counter's clear)
     - -16.2
   * - ``u_regs/count_error_value[31]``
     - ``count_error_value[0]``
     - -7.4
   * - ``u_regs/count_tracker_full_value[30]``
     - ``count_tracker_full_value[0]``
     - -6.5
   * - ``u_regs/count_write_value[31]``
     - ``count_write_value[1]``
     - -2.7

Every setup endpoint under +40 ps, by unit and kind (sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Unit
     - Kind
     - Endpoints
     - Worst (ps)
     - Worst endpoint
   * - ``u_regs``
     - register to register
     - 16
     - -20.9
     - the counters' upper bits
   * - ``u_remap``
     - register to SRAM
     - 16
     - +15.5
     - tag SRAM write data from the tracker's entry states
   * - ``u_tracker``
     - register to register
     - 6
     - +24.7
     - entry state from the broadcast match
   * - ``u_issue_fast``
     - register to register
     - 2
     - +31.9
     - command mask from the swap's candidate slot

No port path, crossing or hold path is short, and no endpoint of the hit path before tracker allocation is
within 40 ps.

Cause
-----

The flow's timer on the same database gives each path's levels (it reads about 18 ps worse than sign-off
here, -38.6 ps at the worst). The counters' increment was synthesized as a ripple chain of OR3 gates, 14 of
them between bit 0 and bit 29 at about 60 ps each, and the event enable and the clear joined it through an
OA33 and a load buffer of fanout 25:

.. code-block:: text

   u_regs/count_tracker_full_value[0]$_DFFE_PP_/QN (SDFHx1)     387.0
   eco_gate_062432/Y (OR3x1)                                     465.3
   ... 8 more OR3x1 and OR4x1 ...                                972.1
   eco_gate_062509/Y (OR2x2) to eco_gate_062548/Y (AND3x1)      1330.2
   slack (VIOLATED)                                              -38.3

The path is inside one cycle and its levels are the cause, so it is fixed in the RTL, not by a stage: a
registered increment or a registered full indication would change what software reads (design review row
R35).

Fix and result
--------------

The seven counters are now one module, ``rse_counter``, whose carries come from a parallel-prefix AND tree over
the value alone (five levels for 32 bits); the event and the clear enter only in the last two levels, and every
bit moves in the same cycle. No other path needed a change, so no pipeline stage was added: the hit latency
stays 4 cycles and TRACKER_DEPTH 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 900 MHz
     - Release 2.0 (``signoff-b4f4965``)
   * - ``func_hi_7200`` setup at SS, sign-off
     - -20.9 ps (6 endpoints)
     - +45.5 ps
   * - ``func_hi`` setup at SS, sign-off
     - +42.1 ps
     - +83.6 ps
   * - hold at FF, sign-off
     - +14.4 ps
     - +10.2 ps
   * - cells after synthesis
     - 48,719 (at 1,176 ps)
     - 48,928 (at 1,111 ps)

The first 2.0 layout (commit ``dc0d9ef``, run ``signoff-t1``) already had +47.1 ps in ``func_hi_7200``; the
release adds the clock mux's balanced stage and the register files' grid.

What was not checked
--------------------

The flow's report and sign-off's differ by about 18 ps on these paths; the figures above are sign-off's. Paths
through the SRAMs rest on their typical-only views.
