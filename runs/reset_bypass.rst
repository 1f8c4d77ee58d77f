Reset synchronizer bypass
=========================

Placed timing in func_hi (first real-RTL placement) showed the raw ``mc_rst_n`` reaching data pins
through the reset synchronizer, although case analysis holds ``test_mode`` at 0:

.. code-block:: text

   Startpoint: mc_rst_n (input port)
   Endpoint: u_linebuf/u_linebuf3/u_macro (rising edge-triggered flip-flop clocked by clk_mc)
   Path Group: path delay
     375.5 ^ _080961_/Y (OA222x2_ASAP7_75t_R)
    1166.3 ^ u_linebuf/u_linebuf3/u_macro/wen_in (fakeregfile_64x64)
     -40.3   slack (VIOLATED)

Synthesis builds the test-mode bypass of ``rse_rst_sync`` as a hazard-free mux, (~t | r) & (t | s)
& (r | s), so that no pulse reaches the clear pins. The redundant term r | s gives the raw reset a
path that a constant on t cannot cut, although with t at 0 the output equals s. At first the mux
was also merged into the logic behind it. Synthesis now keeps both reset synchronizers as written
(``set_dont_touch``), and the bound on the raw resets in the functional modes covers only their
real ends: every asynchronous clear pin and the data inputs of the clock mux's enable chains. The
structural path through the redundant term is then untimed, and sign-off's early run finds every
endpoint constrained. A kit mux cell for the bypass, placed by name in the RTL, would remove the
redundant term and with it the need for the narrower bound.
