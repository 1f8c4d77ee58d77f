Clock insertion on the routed layout
====================================

The project's clock check (``scripts/check_clocks.sh``) times clk_mc from the pin through the mux to every
register, one mode and corner a session, on parasitics extracted from the routing. On the final layout of
commits ``6df3c66`` and ``bc223c1`` it read 350.0 ps at SS in ``func_hi``, over the 350 ps limit by under
0.1 ps. The late registers were the eight flops of one byte column of the response buffer,
``u_resp/buffer_beat[1008]`` to ``[1015]``, behind the gate ``u_resp/g_channel[1].g_entry[1].u_beat_gate[30]``.
Their clock path passes the mux, five tree buffers, the gate (an ICGx2 driving 8.6 fF with a 50 ps slew)
and one buffer behind the gate::

    276.3 ^ u_resp/g_channel[1].g_entry[1].u_beat_gate[30]/u_cell/CLK (ICGx2_ASAP7_75t_SL)
    307.2 ^ u_resp/g_channel[1].g_entry[1].u_beat_gate[30]/u_cell/GCLK (ICGx2_ASAP7_75t_SL)
    345.0 ^ clkbuf_0__013377_/Y (BUFx6f_ASAP7_75t_SL)
    350.0 ^ u_resp/buffer_beat[1010]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The next registers came at 339.8 ps, so the miss was confined to that gate. The paths through these flops
have about 200 ps of setup slack and over 100 ps of hold slack at SS, so an earlier clock there costs nothing.

Fix
---

The ECO stage now ends with ``flow/clock_insertion.tcl``. In a session with the SS views alone, it times
``func_hi`` on extracted parasitics, finds the gate behind every register that arrives later than 342 ps
(the limit less a margin of 8 ps for the new routing), and gives it the smallest larger ICG size that
brings its registers under that target. The cells are legalized and the nets of every cell that moved are
routed again.

+----------------------------------------+----------------+-----------------+
| figure                                 | before         | after           |
+========================================+================+=================+
| gate                                   | ICGx2          | ICGx5           |
+----------------------------------------+----------------+-----------------+
| nets routed again, violations          | (none)         | 6, 0            |
+----------------------------------------+----------------+-----------------+
| clk_mc insertion at SS, ``func_hi``    | 288.8 to 350.0 | 288.8 to 339.8  |
+----------------------------------------+----------------+-----------------+
| skew at SS, ``func_hi``                | 61.2 ps        | 51.0 ps         |
+----------------------------------------+----------------+-----------------+
| clk_mc insertion at FF, ``func_hi``    | 181.2 to 217.9 | 181.2 to 212.9  |
+----------------------------------------+----------------+-----------------+
| port registers from the mean, SS       | +36.9 ps       | +25.1 ps        |
+----------------------------------------+----------------+-----------------+
| ``func_hi`` setup, hold (flow)         | +8.0, +11.0 ps | +8.2, +11.0 ps  |
+----------------------------------------+----------------+-----------------+

The flow's timing of ``func_lo`` (+212.9 ps) and ``scan_shift`` (hold +10.1 ps) is unchanged, and no pin is
over the slew or load limits in any mode, nor with the case analysis of ``test_mode`` and ``scan_en``
removed (runs ``eco-clock-gates`` and ``clocks-7603e18``). The step takes about half a minute.

The gate search walks back from each late register through buffers and inverters only. A late register
with no gate behind it is reported and left as it is, so a miss on an ungated branch still shows in the
clock check.
