`timescale 1ns/1ps

module rse_tier_model
  import rse_ref_pkg::*;
#(
  parameter int TIER = FAST
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [39:0]  cmd_addr,
  input  logic [7:0]   cmd_tag,
  input  logic [255:0] cmd_data,
  input  logic [31:0]  cmd_mask,
  input  logic         cmd_last,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  output logic         rsp_error
);

  localparam string NAME = (TIER == FAST) ? "fast" : "slow";
  localparam longint unsigned ADDR_LIMIT = (TIER == FAST) ? (64'd1 << 28) : (64'd3 << 28);

  typedef struct {
    bit [7:0]        tag;
    bit              write;
    bit              error;
    longint unsigned addr;
    line_t           data;
    longint          due;
  } response_t;

  response_t       waiting [$];
  response_t       current;
  bit              current_valid;
  bit              current_beat;
  bit              outstanding [256];
  int              outstanding_count;

  // write beat 0 held until beat 1
  bit              write_open;
  bit [7:0]        write_tag;
  longint unsigned write_addr;
  line_t           write_data;
  bytes_t          write_mask;

  // values seen in the cycle before the edge
  bit              cmd_fire;
  bit              cmd_held;
  bit              cmd_seen_write;
  bit [39:0]       cmd_seen_addr;
  bit [7:0]        cmd_seen_tag;
  bit [255:0]      cmd_seen_data;
  bit [31:0]       cmd_seen_mask;
  bit              cmd_seen_last;
  bit              cmd_new;
  bit              rsp_fire;

  function automatic void clear_state();
    waiting.delete();
    current_valid = 0;
    current_beat = 0;
    for (int tag = 0; tag < 256; tag++)
      outstanding[tag] = 0;
    outstanding_count = 0;
    write_open = 0;
    cmd_fire = 0;
    cmd_held = 0;
    cmd_new = 1;
    rsp_fire = 0;
  endfunction

  function automatic bit idle();
    return !current_valid && waiting.size() == 0 && !write_open && outstanding_count == 0;
  endfunction

  // the controller side shares mc_rst_n, so nothing survives it
  always @(negedge rst_n) begin
    cmd_ready = 0;
    rsp_valid = 0;
    clear_state();
  end

  initial begin
    cmd_ready = 0;
    rsp_valid = 0;
    rsp_tag = 0;
    rsp_data = 0;
    rsp_last = 0;
    rsp_error = 0;
    clear_state();
  end

  function automatic void accept_command();
    int      index;
    int      latency;
    bit      error;
    response_t entry;
    longint unsigned addr;

    addr = longint'(cmd_seen_addr);
    if (!write_open) begin
      if (addr >= ADDR_LIMIT)
        fail($sformatf("%s command to address 0x%0h, beyond the tier", NAME, addr));
      if (outstanding[cmd_seen_tag])
        fail($sformatf("%s command with tag 0x%02h while that tag is outstanding", NAME, cmd_seen_tag));
      if (TIER == FAST && in_meta(addr) && !cmd_seen_tag[7])
        fail($sformatf("fast command with host tag 0x%02h to the metadata region (0x%0h)", cmd_seen_tag, addr));
    end

    if (cmd_seen_write && !write_open) begin
      if (cmd_seen_last)
        fail($sformatf("%s write to 0x%0h has last on beat 0", NAME, addr));
      write_open = 1;
      write_tag = cmd_seen_tag;
      write_addr = addr;
      write_data[255:0] = cmd_seen_data;
      write_mask[31:0] = cmd_seen_mask;
      outstanding[cmd_seen_tag] = 1;
      outstanding_count++;
      return;
    end

    if (write_open) begin
      if (!cmd_seen_write || !cmd_seen_last || cmd_seen_tag != write_tag || addr != write_addr) begin
        fail($sformatf("%s write to 0x%0h tag 0x%02h: beat 1 is write %0d addr 0x%0h tag 0x%02h last %0d",
                       NAME, write_addr, write_tag, cmd_seen_write, addr, cmd_seen_tag, cmd_seen_last));
      end
      write_data[511:256] = cmd_seen_data;
      write_mask[63:32] = cmd_seen_mask;
      write_open = 0;
      entry.tag = write_tag;
      entry.write = 1;
      entry.addr = write_addr;
    end else begin
      if (!cmd_seen_last)
        fail($sformatf("%s read of 0x%0h has last low", NAME, addr));
      outstanding[cmd_seen_tag] = 1;
      outstanding_count++;
      entry.tag = cmd_seen_tag;
      entry.write = 0;
      entry.addr = addr;
    end

    // injected latency and errors
    latency = tier_cfg[TIER].latency_min + int'($urandom_range(tier_cfg[TIER].latency_span));
    error = 0;
    index = rse_ref::find_injection(TIER, entry.write, entry.addr, entry.tag);
    if (index >= 0) begin
      if (injections[index].latency > 0)
        latency = injections[index].latency;
      error = injections[index].error;
      injections.delete(index);
      if (error) begin
        $display("%0.3f ns: %s tier: error injected on %s of 0x%0h, tag 0x%02h", $realtime, NAME,
                 entry.write ? "write" : "read", entry.addr, entry.tag);
        rse_ref::note_tier_error(TIER, entry.addr, entry.write);
      end
    end

    // carried out at acceptance, so one address keeps acceptance order
    if (entry.write) begin
      if (TIER == FAST && in_meta(entry.addr) && entry.tag[7]) begin
        int ones;
        int first;
        ones = $countones(write_mask);
        first = -1;
        for (int byte_index = 63; byte_index >= 0; byte_index--)
          if (write_mask[byte_index])
            first = byte_index;
        if (ones != 8 || first % 8 != 0 || write_mask[first +: 8] != 8'hff)
          fail($sformatf("metadata write to 0x%0h has mask 0x%016h, not one 8-byte word", entry.addr, write_mask));
      end
      if (!error)
        rse_ref::tier_put(TIER, entry.addr, write_data, write_mask);
      entry.data = '0;
    end else begin
      if (TIER == FAST && in_meta(entry.addr) && entry.tag[7])
        count_fill++;
      if (TIER == SLOW && entry.tag[7])
        count_own_slow_read++;
      if (error)
        entry.data = {8{64'hbad0_bad0_bad0_bad0}};
      else
        entry.data = rse_ref::tier_get(TIER, entry.addr);
    end

    if (entry.tag[7] && !(TIER == FAST && in_meta(entry.addr)))
      swap_seen[group_of(entry.addr)] = cycle;

    entry.error = error;
    entry.due = cycle + latency;
    waiting.push_back(entry);
  endfunction

  function automatic void present_response();
    int choices [$];
    int pick;
    foreach (waiting[index])
      if (waiting[index].due <= cycle)
        choices.push_back(index);
    if (choices.size() == 0)
      return;
    if (int'($urandom_range(99)) >= tier_cfg[TIER].rsp_valid_pct)
      return;
    pick = choices[$urandom_range(choices.size() - 1)];
    current = waiting[pick];
    waiting.delete(pick);
    current_valid = 1;
    current_beat = 0;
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

  always @(posedge rst_n) begin
    #0.01;
    cycle_step();
  end

  task automatic cycle_step();
    if (!rst_n) begin
      cmd_ready = 0;
      rsp_valid = 0;
      clear_state();
      return;
    end

    // transfers at the last edge
    edge_passed = edges != stepped_edge;
    stepped_edge = edges;
    if (!edge_passed) begin
      cmd_fire = 0;
      cmd_held = 0;
      rsp_fire = 0;
    end
    if (cmd_fire || rsp_fire)
      last_activity = $realtime;
    if (cmd_fire)
      accept_command();
    if (rsp_fire) begin
      if (current.write || current_beat) begin
        outstanding[current.tag] = 0;
        outstanding_count--;
        rsp_done[tier_key(TIER, current.addr)] =
          (rsp_done.exists(tier_key(TIER, current.addr)) ? rsp_done[tier_key(TIER, current.addr)] : 0) + 1;
        if (current.error)
          rse_ref::close_error_window(TIER, current.addr);
        current_valid = 0;
      end else begin
        current_beat = 1;
      end
    end

    // a waiting command keeps its fields
    if (cmd_held) begin
      if (cmd_valid !== 1'b1)
        fail($sformatf("%s command valid dropped before ready (addr 0x%0h tag 0x%02h)", NAME, cmd_seen_addr, cmd_seen_tag));
      else if (cmd_write !== cmd_seen_write || cmd_addr !== cmd_seen_addr || cmd_tag !== cmd_seen_tag ||
               cmd_last !== cmd_seen_last || cmd_mask !== cmd_seen_mask || cmd_data !== cmd_seen_data)
        fail($sformatf("%s command changed while waiting for ready (addr 0x%0h tag 0x%02h)", NAME, cmd_seen_addr, cmd_seen_tag));
    end
    if ($isunknown(cmd_valid) || $isunknown(rsp_ready))
      fail($sformatf("%s port: valid or ready unknown", NAME));
    if (cmd_valid === 1'b1 && ($isunknown(cmd_write) || $isunknown(cmd_addr) || $isunknown(cmd_tag) || $isunknown(cmd_last) ||
                               (cmd_write === 1'b1 && ($isunknown(cmd_mask) || $isunknown(cmd_data)))))
      fail($sformatf("%s command fields unknown while valid", NAME));

    // log each command in the first cycle it is valid
    if (cmd_valid === 1'b1 && cmd_new && !write_open && cmd_log_enable) begin
      cmd_note_t note;
      note.tier = TIER;
      note.cycle = cycle;
      note.write = cmd_write;
      note.addr = longint'(cmd_addr);
      note.tag = cmd_tag;
      cmd_log.push_back(note);
    end

    // new drives for this cycle
    cmd_ready = (cycle >= tier_cfg[TIER].stall_until) && (int'($urandom_range(99)) < tier_cfg[TIER].cmd_ready_pct);
    if (!current_valid)
      present_response();
    rsp_valid = current_valid;
    if (current_valid) begin
      rsp_tag = current.tag;
      rsp_error = current.error;
      rsp_last = current.write || current_beat;
      if (current.write)
        rsp_data = '0;
      else if (current_beat)
        rsp_data = current.data[511:256];
      else
        rsp_data = current.data[255:0];
    end else begin
      rsp_tag = $urandom();
      rsp_error = $urandom();
      rsp_last = $urandom();
      rsp_data = {8{$urandom()}};
    end

    // what the next edge transfers
    cmd_fire = cmd_valid === 1'b1 && cmd_ready;
    cmd_held = cmd_valid === 1'b1 && !cmd_ready;
    cmd_new = cmd_valid !== 1'b1 || cmd_fire;
    cmd_seen_write = cmd_write;
    cmd_seen_addr = cmd_addr;
    cmd_seen_tag = cmd_tag;
    cmd_seen_data = cmd_data;
    cmd_seen_mask = cmd_mask;
    cmd_seen_last = cmd_last;
    rsp_fire = rsp_valid && rsp_ready === 1'b1;
  endtask

endmodule
