`timescale 1ns/1ps

module rse_rate_monitor #(
  parameter real PERIOD_LO = 1.666,
  parameter int  PULSE_LIMIT_PS = 588,
  parameter real SWITCH_LIMIT = 16.0
) (
  input logic mc_rst_n,
  input logic clk_mc,
  input logic gated_hi,
  input logic gated_lo,
  input logic switching,
  input logic select_lo,
  input logic source_lo,
  input logic host_req_valid,
  input logic host_req_ready
);

  typedef struct {
    bit      to_lo;
    realtime drain_end;
    realtime first_edge;
    realtime reported;
    real     min_high;
    real     min_low;
    int      accepted_before;
    int      waited;
  } switch_t;

  switch_t switches [$];
  int      errors = 0;

  // clk_mc phases
  logic    clk_level = 1'bx;
  bit      started = 0;
  bit      reset_seen = 0;
  realtime last_rise = 0;
  realtime last_fall = 0;
  bit      rise_seen = 0;
  bit      fall_seen = 0;
  real     min_high = 1.0e9;
  real     min_low = 1.0e9;
  realtime min_high_at = 0;
  realtime min_low_at = 0;
  int      high_count = 0;
  int      low_count = 0;
  int      edges_hi = 0;
  int      edges_lo = 0;
  int      edges_both = 0;
  int      edges_none = 0;

  // open switch
  bit      in_switch = 0;
  bit      edge_found = 0;
  bit      report_found = 0;
  switch_t current;

  // traffic
  int      accepted = 0;
  int      accepted_mark = 0;
  int      held_cycles = 0;
  bit      resume_pending = 0;

  // phases are compared in whole picoseconds, the simulation's precision
  function automatic int picoseconds(real value);
    return $rtoi(value * 1000.0 + 0.5);
  endfunction

  // the first errors are printed, and all are counted
  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("RATE MONITOR ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge mc_rst_n)
    reset_seen = 1;

  always @(posedge mc_rst_n)
    if (reset_seen)
      $display("RATE MONITOR mc_rst_n released at %0.3f ns", $realtime);

  always @(clk_mc) begin
    if (!reset_seen) begin
      clk_level = clk_mc;
    end else if (clk_mc === 1'b1 && clk_level === 1'b0) begin
      rise_edge();
      clk_level = 1'b1;
    end else if (clk_mc === 1'b0 && clk_level === 1'b1) begin
      fall_edge();
      clk_level = 1'b0;
    end else if (clk_mc !== 1'b0 && clk_mc !== 1'b1) begin
      if (started)
        error($sformatf("clk_mc is %b", clk_mc));
      clk_level = clk_mc;
    end else begin
      clk_level = clk_mc;
    end
  end

  task automatic rise_edge();
    real low;
    bit  from_hi;
    bit  from_lo;
    if (fall_seen) begin
      low = $realtime - last_fall;
      low_count++;
      if (low < min_low) begin
        min_low = low;
        min_low_at = $realtime;
      end
      if (in_switch && low < current.min_low)
        current.min_low = low;
      if (picoseconds(low) < PULSE_LIMIT_PS)
        error($sformatf("clk_mc low for %0.1f ps", low * 1000.0));
    end
    started = 1;
    rise_seen = 1;
    last_rise = $realtime;

    // source of the edge, from the gate that is open at the combining cell
    from_hi = gated_hi === 1'b1;
    from_lo = gated_lo === 1'b1;
    if (from_hi && from_lo)
      edges_both++;
    else if (from_hi)
      edges_hi++;
    else if (from_lo)
      edges_lo++;
    else
      edges_none++;
    if (from_hi && from_lo)
      error("clk_mc rose with both source gates open");
    if (in_switch && !edge_found && (current.to_lo ? from_lo && !from_hi : from_hi && !from_lo)) begin
      edge_found = 1;
      current.first_edge = $realtime;
    end
  endtask

  task automatic fall_edge();
    real high;
    if (rise_seen) begin
      high = $realtime - last_rise;
      high_count++;
      if (high < min_high) begin
        min_high = high;
        min_high_at = $realtime;
      end
      if (in_switch && high < current.min_high)
        current.min_high = high;
      if (picoseconds(high) < PULSE_LIMIT_PS)
        error($sformatf("clk_mc high for %0.1f ps", high * 1000.0));
    end
    fall_seen = 1;
    last_fall = $realtime;
  endtask

  // the two source gates are never open together
  always @(gated_hi or gated_lo) begin
    if (started && gated_hi === 1'b1 && gated_lo === 1'b1)
      error("both source gates are open");
  end

  // the drain ends at the clk_mc edge that raises the rate unit's switching
  always @(switching) begin
    if (switching === 1'b1 && mc_rst_n === 1'b1 && started) begin
      if (in_switch)
        error("switching rose again before the last switch ended");
      in_switch = 1;
      edge_found = 0;
      report_found = 0;
      current.to_lo = !select_lo;
      current.drain_end = last_rise;
      current.first_edge = 0;
      current.reported = 0;
      current.min_high = 1.0e9;
      current.min_low = 1.0e9;
      current.accepted_before = accepted - accepted_mark;
      current.waited = 0;
      if (select_lo !== 1'b0 && select_lo !== 1'b1)
        error($sformatf("select_lo is %b as a switch starts", select_lo));
    end else if (switching === 1'b0 && in_switch) begin
      in_switch = 0;
      current.waited = held_cycles;
      accepted_mark = accepted;
      resume_pending = 1;
      if (!edge_found)
        error("a switch ended with no edge of the new source at clk_mc");
      if (!report_found)
        error("a switch ended with no report of the new source");
      if (select_lo !== current.to_lo)
        error("a switch ended on the old source");
      switches.push_back(current);
      $display("RATE MONITOR switch %0d to %s: drain end %0.3f ns, first edge of the new source %0.3f ns, source reported %0.3f ns",
               switches.size(), current.to_lo ? "lo" : "hi", current.drain_end, current.first_edge, current.reported);
    end else if (switching !== 1'b0 && switching !== 1'b1 && started && mc_rst_n === 1'b1) begin
      error($sformatf("switching is %b", switching));
    end
  end

  always @(source_lo) begin
    if (in_switch && !report_found && source_lo === current.to_lo) begin
      report_found = 1;
      current.reported = $realtime;
    end
  end

  // requests accepted, and requests held by the switch
  always @(posedge clk_mc) begin
    if (mc_rst_n === 1'b1 && host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      accepted++;
      held_cycles = 0;
      if (resume_pending)
        $display("RATE MONITOR first request after the switch accepted at %0.3f ns", $realtime);
      resume_pending = 0;
    end else if (mc_rst_n === 1'b1 && host_req_valid === 1'b1) begin
      held_cycles++;
    end
  end

  // after reset the rate unit must be idle on the high source
  initial begin
    wait (reset_seen);
    @(posedge mc_rst_n);
    repeat (4) @(posedge clk_mc);
    if (switching !== 1'b0 || select_lo !== 1'b0 || source_lo !== 1'b0)
      error($sformatf("after reset switching %b select_lo %b source_lo %b", switching, select_lo, source_lo));
  end

  final begin
    real worst_edge;
    real worst_report;
    real edge_cycles;
    real report_cycles;
    worst_edge = 0;
    worst_report = 0;
    if (in_switch)
      error("the run ended inside a switch");
    foreach (switches[index]) begin
      edge_cycles = (switches[index].first_edge - switches[index].drain_end) / PERIOD_LO;
      report_cycles = (switches[index].reported - switches[index].drain_end) / PERIOD_LO;
      $display("SWITCH %0d to_%s edge_cycles %0.2f report_cycles %0.2f min_high_ps %0.1f min_low_ps %0.1f accepted_before %0d held_cycles %0d",
               index + 1, switches[index].to_lo ? "lo" : "hi", edge_cycles, report_cycles,
               switches[index].min_high * 1000.0, switches[index].min_low * 1000.0,
               switches[index].accepted_before, switches[index].waited);
      if (edge_cycles > worst_edge)
        worst_edge = edge_cycles;
      if (report_cycles > worst_report)
        worst_report = report_cycles;
      if (edge_cycles > SWITCH_LIMIT)
        error($sformatf("switch %0d: %0.2f cycles of clk_mc_lo to the first edge of the new source", index + 1, edge_cycles));
      if (report_cycles > SWITCH_LIMIT)
        error($sformatf("switch %0d: %0.2f cycles of clk_mc_lo to the report of the new source", index + 1, report_cycles));
    end
    if (switches.size() == 0)
      error("no switch seen");
    $display("FIGURE rate_switches %0d", switches.size());
    $display("FIGURE requests_accepted_after_last_switch %0d", accepted - accepted_mark);
    $display("FIGURE rate_switch_edge_lo_cycles %0.2f", worst_edge);
    $display("FIGURE rate_switch_report_lo_cycles %0.2f", worst_report);
    $display("FIGURE clk_mc_min_high_ps %0.1f", min_high * 1000.0);
    $display("FIGURE clk_mc_min_low_ps %0.1f", min_low * 1000.0);
    $display("FIGURE clk_mc_phases %0d", high_count + low_count);
    $display("FIGURE clk_mc_edges hi %0d lo %0d none %0d both %0d", edges_hi, edges_lo, edges_none, edges_both);
    $display("RATE MONITOR shortest high at %0.3f ns, shortest low at %0.3f ns", min_high_at, min_low_at);
    $display("RATE MONITOR DONE, %0d errors", errors);
  end

endmodule
