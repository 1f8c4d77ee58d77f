Scan ports in the functional modes
==================================

After stitching, ``scan_out`` is driven by the last flop of each chain and ``scan_in`` reaches the
first scan input. The constraints first timed the scan ports in scan_shift alone, and sign-off's
early run failed in both functional modes:

.. code-block:: text

   fail input_delay/func_hi: 16 inputs have no set_input_delay: scan_in[0], ...
   fail output_delay/func_hi: 16 outputs have no set_output_delay: scan_out[0], ...

False paths on the ports do not serve: the early run reports them as matching no path. Port delays
against the chains' clocks do not serve either, because the locked limits give a budget for the
scan ports in scan_shift only (``no [[timing.port]] gives input_ns``). In the functional modes the
scan ports are therefore asynchronous ports with a maximum delay of one clk_mc_hi period and no
hold check, as the resets are, and the early run passes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   SIGNOFF PARTIAL offing_rse (not signed off): 5 passed

A budget for the scan ports in the functional modes would have to come from the specification's
limits.
