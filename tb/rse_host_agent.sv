`timescale 1ns/1ps

module rse_host_agent
  import rse_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [39:0]  req_addr,
  output logic [7:0]   req_tag,
  output logic [255:0] req_data,
  output logic [31:0]  req_mask,
  output logic         req_last,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_tag,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_error
);

  host_req_t  active;
  bit         active_valid;
  bit         active_beat;
  bit         beat_shown;

  bit         req_fire;
  bit         rsp_fire;
  bit         rsp_held;
  bit [7:0]   seen_tag;
  bit [255:0] seen_data;
  bit         seen_last;
  bit         seen_error;

  // response in progress
  bit         response_open;
  bit [7:0]   response_tag;
  bit         response_error;

  // the mesh stop side shares mc_rst_n: accepted requests are lost with it
  always @(negedge rst_n) begin
    req_valid = 0;
    rsp_ready = 0;
    if (active_valid && active_beat)
      active_valid = 0;
    beat_shown = 0;
    host_active = active_valid;
    drop_all_inflight();
    req_fire = 0;
    rsp_fire = 0;
    rsp_held = 0;
    response_open = 0;
  end

  function automatic void drop_all_inflight();
    for (int tag = 0; tag < 256; tag++)
      if (inflight_valid[tag]) begin
        if (inflight[tag].write && !out_of_range(inflight[tag].addr) && !reserved_group(group_of(inflight[tag].addr)))
          rse_ref::ref_forget(inflight[tag].addr, inflight[tag].mask);
        inflight_valid[tag] = 0;
      end
  endfunction

  initial begin
    req_valid = 0;
    rsp_ready = 0;
    req_write = 0;
    req_addr = 0;
    req_tag = 0;
    req_data = 0;
    req_mask = 0;
    req_last = 0;
    active_valid = 0;
    beat_shown = 0;
    req_fire = 0;
    rsp_fire = 0;
    rsp_held = 0;
    response_open = 0;
    for (int tag = 0; tag < 256; tag++)
      inflight_valid[tag] = 0;
  end

  function automatic int free_tag();
    int start;
    start = $urandom_range(255);
    for (int step = 0; step < 256; step++)
      if (!inflight_valid[(start + step) % 256])
        return (start + step) % 256;
    return -1;
  endfunction

  function automatic void accept_first_beat();
    longint unsigned group;
    bit              valid_group;
    active.accept_cycle = cycle - 1;
    host_last_accept = cycle - 1;
    accept_log.push_back(cycle - 1);
    group = group_of(active.addr);
    valid_group = !out_of_range(active.addr) && !reserved_group(group);
    if (valid_group) begin
      touched[group] = 1;
      count_lookup++;
      if (active.error_rule == RULE_NEVER && !active.rule_fixed && rse_ref::in_error_window(group, active.write))
        active.error_rule = RULE_EITHER;
    end
    if (active.write) begin
      count_write++;
      if (valid_group)
        rse_ref::ref_write(active.addr, active.data, active.mask, active.write_outcome);
    end else begin
      count_read++;
      if (valid_group) begin
        active.expect_data = rse_ref::ref_get(active.addr);
        active.expect_known = ~rse_ref::ref_unknown_get(active.addr);
      end
    end
    inflight[active.tag] = active;
    inflight_valid[active.tag] = 1;
    if (verbose)
      $display("%0.3f ns: host %s 0x%0h tag 0x%02h accepted in cycle %0d", $realtime,
               active.write ? "write" : "read", active.addr, active.tag, active.accept_cycle);
  endfunction

  function automatic void finish_response();
    host_req_t entry;
    entry = inflight[response_tag];
    inflight_valid[response_tag] = 0;
    if (response_error)
      count_error++;
    if (response_error && entry.error_rule == RULE_NEVER)
      fail($sformatf("host %s 0x%0h tag 0x%02h (accepted in cycle %0d) got an error response",
                     entry.write ? "write" : "read", entry.addr, entry.tag, entry.accept_cycle));
    if (!response_error && entry.error_rule == RULE_ALWAYS)
      fail($sformatf("host %s 0x%0h tag 0x%02h (accepted in cycle %0d) got no error response",
                     entry.write ? "write" : "read", entry.addr, entry.tag, entry.accept_cycle));
    if (entry.write && response_error && entry.write_outcome == WRITE_DONE &&
        !out_of_range(entry.addr) && !reserved_group(group_of(entry.addr)))
      rse_ref::ref_forget(entry.addr, entry.mask);
  endfunction

  function automatic void check_beat(bit [7:0] tag, bit [255:0] data, bit last, bit error);
    host_req_t entry;
    if (!response_open) begin
      if (!inflight_valid[tag]) begin
        fail($sformatf("host response with tag 0x%02h, which no request in flight has", tag));
        return;
      end
      entry = inflight[tag];
      response_tag = tag;
      response_error = error;
      if (entry.write && !last)
        fail($sformatf("write 0x%0h tag 0x%02h: response has last low", entry.addr, tag));
      if (!entry.write && last)
        fail($sformatf("read 0x%0h tag 0x%02h: response has one beat", entry.addr, tag));
    end else if (tag != response_tag || !last || error != response_error) begin
      fail($sformatf("read tag 0x%02h: second beat has tag 0x%02h last %0d error %0d",
                     response_tag, tag, last, error));
    end
    entry = inflight[response_tag];

    if (error || entry.write) begin
      if (data != 0)
        fail($sformatf("%s 0x%0h tag 0x%02h: response data not zero", entry.write ? "write" : "read",
                       entry.addr, entry.tag));
    end else begin
      int base;
      base = response_open ? 32 : 0;
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (entry.expect_known[base + byte_index] &&
            data[8*byte_index +: 8] != entry.expect_data[8*(base + byte_index) +: 8]) begin
          fail($sformatf("read 0x%0h tag 0x%02h (accepted in cycle %0d): byte %0d is 0x%02h, expected 0x%02h",
                         entry.addr, entry.tag, entry.accept_cycle, base + byte_index,
                         data[8*byte_index +: 8], entry.expect_data[8*(base + byte_index) +: 8]));
          if (verbose)
            $display("  beat 0x%064h\n  line 0x%0128h\n  known 0x%016h", data, entry.expect_data, entry.expect_known);
          break;
        end
    end

    if (entry.write || response_open) begin
      response_open = 0;
      finish_response();
    end else begin
      response_open = 1;
    end
  endfunction

  // a step without an edge before it (just after reset) transfers nothing
  longint edges = 0;
  longint stepped_edge = -1;
  bit     edge_passed;

  always @(posedge clk) begin
    edges++;
    #0.1;
    cycle_step();
  end

  // the first cycle after reset already carries a request
  always @(posedge rst_n) begin
    #0.01;
    cycle_step();
  end

  task automatic cycle_step();
    if (!rst_n) begin
      req_valid = 0;
      rsp_ready = 0;
      req_fire = 0;
      rsp_fire = 0;
      rsp_held = 0;
      return;
    end

    // transfers at the last edge
    edge_passed = edges != stepped_edge;
    stepped_edge = edges;
    if (!edge_passed) begin
      req_fire = 0;
      rsp_fire = 0;
      rsp_held = 0;
    end
    if (req_fire || rsp_fire)
      last_activity = $realtime;
    if (req_fire) begin
      if (!active_beat) begin
        accept_first_beat();
        if (active.write)
          active_beat = 1;
        else
          active_valid = 0;
      end else begin
        active_valid = 0;
      end
      beat_shown = 0;
    end
    if (rsp_fire)
      check_beat(seen_tag, seen_data, seen_last, seen_error);

    // a waiting response keeps its fields
    if (rsp_held) begin
      if (rsp_valid !== 1'b1)
        fail($sformatf("host response valid dropped before ready (tag 0x%02h)", seen_tag));
      else if (rsp_tag !== seen_tag || rsp_data !== seen_data || rsp_last !== seen_last || rsp_error !== seen_error)
        fail($sformatf("host response changed while waiting for ready (tag 0x%02h)", seen_tag));
    end
    if ($isunknown(req_ready) || $isunknown(rsp_valid))
      fail("host port: valid or ready unknown");
    if (rsp_valid === 1'b1 && ($isunknown(rsp_tag) || $isunknown(rsp_data) || $isunknown(rsp_last) || $isunknown(rsp_error)))
      fail("host response fields unknown while valid");
    if (mc_reset_seen && host_ready_forbidden && req_ready === 1'b1)
      fail("host_req_ready is high while the block must not accept requests");

    // next request or beat
    if (!active_valid && host_queue.size() > 0 && int'($urandom_range(99)) >= host_gap_pct) begin
      int tag;
      tag = free_tag();
      if (tag >= 0) begin
        active = host_queue.pop_front();
        active.tag = tag[7:0];
        active_valid = 1;
        active_beat = 0;
        beat_shown = 0;
      end
    end
    if (active_valid && !beat_shown && active_beat && int'($urandom_range(99)) < host_beat_gap_pct) begin
      req_valid = 0;
    end else if (active_valid) begin
      beat_shown = 1;
      req_valid = 1;
      req_write = active.write;
      req_addr = active.addr[39:0];
      req_tag = active.tag;
      req_last = !active.write || active_beat;
      req_data = active_beat ? active.data[511:256] : active.data[255:0];
      req_mask = active_beat ? active.mask[63:32] : active.mask[31:0];
    end else begin
      req_valid = 0;
      req_write = $urandom();
      req_addr = {$urandom(), $urandom()};
      req_tag = $urandom();
      req_data = {8{$urandom()}};
      req_mask = $urandom();
      req_last = $urandom();
    end
    rsp_ready = int'($urandom_range(99)) < host_rsp_ready_pct;
    host_active = active_valid;

    // what the next edge transfers
    req_fire = req_valid && req_ready === 1'b1;
    rsp_fire = rsp_valid === 1'b1 && rsp_ready;
    rsp_held = rsp_valid === 1'b1 && !rsp_ready;
    seen_tag = rsp_tag;
    seen_data = rsp_data;
    seen_last = rsp_last;
    seen_error = rsp_error;
  endtask

endmodule
