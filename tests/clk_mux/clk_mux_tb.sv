`timescale 1ns/1ps

module clk_mux_tb;

  localparam realtime HI_HALF = 0.588ns;
  localparam realtime LO_HALF = 0.833ns;
  localparam realtime LO_PERIOD = 1.666ns;
  localparam int SWITCHES = 8;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic select_lo = 1'b0;
  logic toggle_request = 1'b0;
  logic clear_select = 1'b0;
  logic clk_out;
  logic source_lo;
  logic switching;

  rse_clk_mux dut (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .select_lo (select_lo),
    .clk_out   (clk_out),
    .source_lo (source_lo),
    .switching (switching)
  );

  // sources with a random phase between them
  int unsigned hi_offset_ps;
  int unsigned lo_offset_ps;

  initial begin
    hi_offset_ps = $urandom_range(1175, 0);
    lo_offset_ps = $urandom_range(1665, 0);
    $display("phase clk_mc_hi %0d ps, clk_mc_lo %0d ps", hi_offset_ps, lo_offset_ps);
    fork
      begin
        #(hi_offset_ps * 1ps);
        forever #(HI_HALF) clk_hi = ~clk_hi;
      end
      begin
        #(lo_offset_ps * 1ps);
        forever #(LO_HALF) clk_lo = ~clk_lo;
      end
    join
  end

  // select register in the output clock, as the rate control keeps it
  realtime select_time;

  always @(posedge clk_out) begin
    if (!rst_n || clear_select) begin
      select_lo <= 1'b0;
    end else if (toggle_request) begin
      select_lo <= ~select_lo;
      select_time <= $realtime;
      toggle_request <= 1'b0;
    end
  end

  // pulse widths at the output
  realtime last_rise = -1.0ns;
  realtime last_fall = -1.0ns;
  realtime min_high = 1ms;
  realtime min_low = 1ms;
  logic measuring = 1'b0;
  int rises = 0;

  always @(clk_out) begin
    if (measuring && $isunknown(clk_out))
      $error("clk_out unknown at %t", $realtime);
    if (clk_out === 1'b1) begin
      rises++;
      if (measuring && last_fall >= 0.0ns && $realtime - last_fall < min_low)
        min_low = $realtime - last_fall;
      last_rise = $realtime;
    end else if (clk_out === 1'b0) begin
      if (measuring && last_rise >= 0.0ns && $realtime - last_rise < min_high)
        min_high = $realtime - last_rise;
      last_fall = $realtime;
    end
  end

  // one switch, measured from the select change to the new source reported
  real worst_lo_cycles = 0.0;
  int switches_done = 0;

  task automatic switch_once();
    logic target;
    realtime done_time;
    real lo_cycles;
    target = ~select_lo;
    @(negedge clk_out);
    toggle_request = 1'b1;
    @(posedge clk_out);
    #1ps;
    if (select_lo !== target)
      $error("select did not change");
    if (switching !== 1'b1)
      $error("switching not reported after the select change");
    fork
      begin
        do @(posedge clk_out); while (source_lo !== target || switching !== 1'b0);
        done_time = $realtime;
      end
      begin
        #100ns;
        $error("no switch to %s within 100 ns", target ? "lo" : "hi");
        $finish;
      end
    join_any
    disable fork;
    lo_cycles = (done_time - select_time) / LO_PERIOD;
    if (lo_cycles > worst_lo_cycles)
      worst_lo_cycles = lo_cycles;
    switches_done++;
    $display("switch %0d to %s: %.2f clk_mc_lo cycles", switches_done, target ? "lo" : "hi", lo_cycles);
  endtask

  // output period against the reported source
  task automatic check_period(logic expect_lo);
    realtime first_rise;
    realtime period;
    @(posedge clk_out);
    @(posedge clk_out);
    first_rise = $realtime;
    @(posedge clk_out);
    period = $realtime - first_rise;
    if (expect_lo ? (period < 1.665ns || period > 1.667ns) : (period < 1.175ns || period > 1.177ns))
      $error("clk_out period %t does not match the %s source", period, expect_lo ? "lo" : "hi");
  endtask

  initial begin
    #10ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_out);
    measuring = 1'b1;
    if (source_lo !== 1'b0 || switching !== 1'b0)
      $error("mux not on clk_mc_hi after reset");
    check_period(1'b0);

    for (int index = 0; index < SWITCHES; index++) begin
      #($urandom_range(30000, 5000) * 1ps);
      switch_once();
      check_period(select_lo);
    end

    // reset in the middle of a switch to clk_mc_lo
    if (select_lo !== 1'b0)
      switch_once();
    #($urandom_range(20000, 3000) * 1ps);
    @(negedge clk_out);
    toggle_request = 1'b1;
    @(posedge clk_out);
    #($urandom_range(6000, 0) * 1ps);
    $display("mc reset during a switch");
    rst_n = 1'b0;
    #10ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_out);
    if (source_lo !== 1'b0 || switching !== 1'b0 || select_lo !== 1'b0)
      $error("mux not back on clk_mc_hi after reset during a switch");
    check_period(1'b0);

    // reset while on clk_mc_lo
    if (select_lo !== 1'b1)
      switch_once();
    #($urandom_range(20000, 3000) * 1ps);
    $display("mc reset on clk_mc_lo");
    rst_n = 1'b0;
    #10ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_out);
    if (source_lo !== 1'b0 || switching !== 1'b0 || select_lo !== 1'b0)
      $error("mux not back on clk_mc_hi after reset");
    check_period(1'b0);

    // scan clock through the combining gate
    measuring = 1'b0;
    test_mode = 1'b1;
    #5ns;
    repeat (3) begin
      scan_clk = 1'b1;
      #1ns;
      if (clk_out !== 1'b1)
        $error("clk_out does not follow scan_clk high in test mode");
      #4ns;
      scan_clk = 1'b0;
      #1ns;
      if (clk_out !== 1'b0)
        $error("clk_out does not follow scan_clk low in test mode");
      #4ns;
    end

    $display("FIGURE clk_mux_switch_lo_cycles %.2f", worst_lo_cycles);
    $display("FIGURE clk_mux_min_high_ps %.0f", min_high / 1ps);
    $display("FIGURE clk_mux_min_low_ps %.0f", min_low / 1ps);
    $display("FIGURE clk_mux_switches %0d", switches_done);
    $display("CLK_MUX BENCH DONE");
    $finish;
  end

  initial begin
    #5us;
    $error("watchdog");
    $finish;
  end

endmodule
