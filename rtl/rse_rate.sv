module rse_rate (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_write,
  input  logic rate_target_lo,
  input  logic resume_write,
  input  logic engine_idle,
  input  logic mux_source_lo,
  input  logic mux_switching,
  output logic hold_requests,
  output logic hold_ports,
  output logic select_lo,
  output logic status_source_lo,
  output logic status_draining,
  output logic status_switching,
  output logic status_paused
);

  logic       target_lo;
  logic       draining;
  logic       switching;
  logic       paused;
  logic [2:0] idle_cycles;
  logic       drain_done;
  logic       mux_settled;

  // idle must hold for eight cycles before the drain ends, so that a request
  // already in the input registers when hold_requests rose is counted
  assign drain_done = engine_idle && idle_cycles == 3'd7;
  assign mux_settled = select_lo == target_lo && mux_source_lo == select_lo && !mux_switching;

  // last written bin
  always_ff @(posedge clk) begin
    if (!rst_n)
      target_lo <= 1'b0;
    else if (rate_write)
      target_lo <= rate_target_lo;
  end

  // drain, switch, pause
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      switching <= 1'b0;
      paused <= 1'b0;
      idle_cycles <= 3'd0;
      select_lo <= 1'b0;
    end else if (draining) begin
      idle_cycles <= engine_idle ? idle_cycles + 3'd1 : 3'd0;
      if (target_lo == select_lo) begin
        draining <= 1'b0;
      end else if (drain_done) begin
        draining <= 1'b0;
        switching <= 1'b1;
      end
    end else if (switching) begin
      // the select moves one cycle after the ports are held, and follows
      // any later rate write. clk_mc stops for a few cycles after it moves.
      if (select_lo != target_lo) begin
        select_lo <= target_lo;
      end else if (mux_settled) begin
        switching <= 1'b0;
        paused <= 1'b1;
      end
    end else if (paused) begin
      if (target_lo != select_lo) begin
        paused <= 1'b0;
        switching <= 1'b1;
      end else if (resume_write) begin
        paused <= 1'b0;
      end
    end else if (target_lo != select_lo) begin
      draining <= 1'b1;
      idle_cycles <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_source_lo <= 1'b0;
    else
      status_source_lo <= mux_source_lo;
  end

  assign hold_requests = draining | switching | paused;
  assign hold_ports = switching | paused;
  assign status_draining = draining;
  assign status_switching = switching;
  assign status_paused = paused;

endmodule
