`timescale 1ns/1ps

module core_smoke_tb #(
  parameter int TRACKER_DEPTH = 24,
  parameter int RANDOM_COUNT = 2000,
  parameter bit BREAK_METADATA = 1'b0
);

  localparam logic [7:0] META_BASE = 8'hF0;

  logic clk_mc_hi = 1'b0;
  logic clk_mc_lo = 1'b0;
  logic clk_fab = 1'b0;
  logic mc_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #0.588 clk_mc_hi = ~clk_mc_hi;
  always #0.833 clk_mc_lo = ~clk_mc_lo;
  always #1.25 clk_fab = ~clk_fab;

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [39:0]  host_req_addr;
  logic [7:0]   host_req_tag;
  logic [255:0] host_req_data;
  logic [31:0]  host_req_mask;
  logic         host_req_last;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [7:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  assign ahb_hready = ahb_hreadyout;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [1:0]         cmd_valid;
  logic [1:0]         cmd_ready;
  logic [1:0]         cmd_write;
  logic [1:0][39:0]   cmd_addr;
  logic [1:0][7:0]    cmd_tag;
  logic [1:0][255:0]  cmd_data;
  logic [1:0][31:0]   cmd_mask;
  logic [1:0]         cmd_last;
  logic [1:0]         rsp_valid;
  logic [1:0]         rsp_ready;
  logic [1:0][7:0]    rsp_tag;
  logic [1:0][255:0]  rsp_data;
  logic [1:0]         rsp_last;
  logic [1:0]         rsp_error;
  logic [15:0]  scan_out;

  offing_rse #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) dut (
    .clk_mc_hi (clk_mc_hi), .clk_mc_lo (clk_mc_lo), .mc_rst_n (mc_rst_n), .clk_fab (clk_fab), .fab_rst_n (fab_rst_n),
    .host_req_valid (host_req_valid), .host_req_ready (host_req_ready), .host_req_write (host_req_write),
    .host_req_addr (host_req_addr), .host_req_tag (host_req_tag), .host_req_data (host_req_data),
    .host_req_mask (host_req_mask), .host_req_last (host_req_last),
    .host_rsp_valid (host_rsp_valid), .host_rsp_ready (host_rsp_ready), .host_rsp_tag (host_rsp_tag),
    .host_rsp_data (host_rsp_data), .host_rsp_last (host_rsp_last), .host_rsp_error (host_rsp_error),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .fast_cmd_valid (cmd_valid[0]), .fast_cmd_ready (cmd_ready[0]), .fast_cmd_write (cmd_write[0]),
    .fast_cmd_addr (cmd_addr[0]), .fast_cmd_tag (cmd_tag[0]), .fast_cmd_data (cmd_data[0]),
    .fast_cmd_mask (cmd_mask[0]), .fast_cmd_last (cmd_last[0]),
    .fast_rsp_valid (rsp_valid[0]), .fast_rsp_ready (rsp_ready[0]), .fast_rsp_tag (rsp_tag[0]),
    .fast_rsp_data (rsp_data[0]), .fast_rsp_last (rsp_last[0]), .fast_rsp_error (rsp_error[0]),
    .slow_cmd_valid (cmd_valid[1]), .slow_cmd_ready (cmd_ready[1]), .slow_cmd_write (cmd_write[1]),
    .slow_cmd_addr (cmd_addr[1]), .slow_cmd_tag (cmd_tag[1]), .slow_cmd_data (cmd_data[1]),
    .slow_cmd_mask (cmd_mask[1]), .slow_cmd_last (cmd_last[1]),
    .slow_rsp_valid (rsp_valid[1]), .slow_rsp_ready (rsp_ready[1]), .slow_rsp_tag (rsp_tag[1]),
    .slow_rsp_data (rsp_data[1]), .slow_rsp_last (rsp_last[1]), .slow_rsp_error (rsp_error[1]),
    .scan_clk (1'b0), .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  wire clk = dut.clk_mc;
  wire fab_clk = dut.clk_fab_tree;

  int errors = 0;
  logic trace = 1'b0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // initial content of every tier line
  function automatic logic [511:0] tier_pattern(input int port, input logic [39:0] addr);
    logic [511:0] line;
    if (port == 0 && addr[27:20] == META_BASE)
      return '0;
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = {port[3:0], addr[27:0]} ^ (32'h9e37_79b9 * (k + 1));
    return line;
  endfunction

  // tiers carry out commands when accepted and answer in any order
  logic [511:0] tier_memory [2][logic [39:0]];
  int  tier_ready_percent [2];
  int  tier_latency_max [2];
  logic [39:0] error_addr [2];
  logic        error_armed [2];
  logic        error_on_write [2];

  typedef struct {
    logic [7:0]   tag;
    logic         write;
    logic         error;
    logic [511:0] data;
    int           due;
    logic         held;
    logic [39:0]  addr;
  } answer_t;

  // block reads held for a fixed number of cycles, by port and tier address
  localparam int HOLD_CYCLES = 600;

  logic hold_armed [2][logic [39:0]];
  int   hold_start [2][logic [39:0]];
  int   hold_release [2][logic [39:0]];
  int   tier_latency_fixed [2];

  answer_t pending [2][$];
  logic [39:0]  beat_addr [2];
  logic [255:0] beat_data [2];
  logic [31:0]  beat_mask [2];
  logic         in_second [2];
  int           sending [2];
  int           commands [2];

  function automatic logic [511:0] tier_read(input int port, input logic [39:0] addr);
    if (tier_memory[port].exists(addr))
      return tier_memory[port][addr];
    return tier_pattern(port, addr);
  endfunction

  task automatic tier_write(input int port, input logic [39:0] addr, input logic [511:0] data, input logic [63:0] mask);
    logic [511:0] line;
    line = tier_read(port, addr);
    for (int b = 0; b < 64; b++)
      if (mask[b])
        line[8*b +: 8] = data[8*b +: 8];
    tier_memory[port][addr] = line;
  endtask

  for (genvar port = 0; port < 2; port++) begin : g_tier
    always @(posedge clk) begin
      if (!mc_rst_n) begin
        cmd_ready[port] <= 1'b0;
        rsp_valid[port] <= 1'b0;
        in_second[port] = 1'b0;
        sending[port] = -1;
      end else begin
        if (cmd_valid[port] && latency_probe && probe_accept >= 0 && cmd_tag[port][7] == 1'b0) begin
          $display("FIGURE core_hit_latency_cycles %0d", cycle - probe_accept);
          probe_accept = -1;
        end
        if (cmd_valid[port] && cmd_ready[port]) begin
          if (trace)
            $display("%0d tier %0d cmd w=%b addr=%h tag=%h last=%b mask=%h", cycle, port, cmd_write[port], cmd_addr[port], cmd_tag[port], cmd_last[port], cmd_mask[port]);
          if (cmd_write[port] && !in_second[port]) begin
            if (cmd_last[port] !== 1'b0) begin
              $error("tier %0d: write beat 0 with last", port);
              errors++;
            end
            beat_addr[port] = cmd_addr[port];
            beat_data[port] = cmd_data[port];
            beat_mask[port] = cmd_mask[port];
            in_second[port] = 1'b1;
          end else begin
            answer_t answer;
            answer.tag = cmd_tag[port];
            answer.write = cmd_write[port];
            if (tier_latency_fixed[port] > 0)
              answer.due = cycle + tier_latency_fixed[port];
            else
              answer.due = cycle + 2 + $urandom_range(0, tier_latency_max[port]);
            answer.addr = cmd_addr[port];
            answer.error = 1'b0;
            answer.held = 1'b0;
            for (int i = 0; i < pending[port].size(); i++)
              if (pending[port][i].tag == cmd_tag[port]) begin
                $error("tier %0d: tag %h reused while outstanding", port, cmd_tag[port]);
                errors++;
              end
            if (cmd_write[port]) begin
              if (cmd_addr[port] != beat_addr[port]) begin
                $error("tier %0d: write beats differ in address", port);
                errors++;
              end
              if (!(error_armed[port] && error_on_write[port] && cmd_addr[port] == error_addr[port]))
                tier_write(port, cmd_addr[port], {cmd_data[port], beat_data[port]}, {cmd_mask[port], beat_mask[port]});
              answer.data = '0;
              in_second[port] = 1'b0;
              if (error_armed[port] && error_on_write[port] && cmd_addr[port] == error_addr[port]) begin
                answer.error = 1'b1;
                error_armed[port] = 1'b0;
              end
            end else begin
              answer.data = tier_read(port, cmd_addr[port]);

              // only a block tag is held, so a host read of the same slot passes
              if (cmd_tag[port][7] && hold_armed[port].exists(cmd_addr[port]) && hold_armed[port][cmd_addr[port]]) begin
                answer.due = cycle + HOLD_CYCLES;
                answer.held = 1'b1;
                hold_armed[port][cmd_addr[port]] = 1'b0;
                hold_start[port][cmd_addr[port]] = cycle;
                if (trace)
                  $display("%0d tier %0d holds tag %h for %0d cycles", cycle, port, cmd_tag[port], HOLD_CYCLES);
              end
              if (error_armed[port] && !error_on_write[port] && cmd_addr[port] == error_addr[port]) begin
                answer.error = 1'b1;
                answer.data = {16{32'hdead_beef}};
                error_armed[port] = 1'b0;
              end
            end
            commands[port]++;
            pending[port].push_back(answer);
          end
        end
        cmd_ready[port] <= $urandom_range(1, 100) <= tier_ready_percent[port];

        // response beats
        if (rsp_valid[port] && rsp_ready[port]) begin
          if (trace)
            $display("%0d tier %0d rsp tag=%h last=%b err=%b", cycle, port, rsp_tag[port], rsp_last[port], rsp_error[port]);
          if (rsp_last[port]) begin
            pending[port].delete(sending[port]);
            sending[port] = -1;
            rsp_valid[port] <= 1'b0;
          end else begin
            rsp_data[port] <= pending[port][sending[port]].data[511:256];
            rsp_last[port] <= 1'b1;
          end
        end
        if (sending[port] < 0 || (rsp_valid[port] && rsp_ready[port] && rsp_last[port])) begin
          int choices[$];
          choices.delete();
          for (int i = 0; i < pending[port].size(); i++)
            if (pending[port][i].due <= cycle)
              choices.push_back(i);
          if (choices.size() > 0 && sending[port] < 0) begin
            int pick;
            pick = choices[$urandom_range(0, choices.size() - 1)];
            sending[port] = pick;
            rsp_valid[port] <= 1'b1;
            rsp_tag[port] <= pending[port][pick].tag;
            rsp_error[port] <= pending[port][pick].error;
            rsp_data[port] <= pending[port][pick].data[255:0];
            rsp_last[port] <= pending[port][pick].write;
            if (pending[port][pick].held)
              hold_release[port][pending[port][pick].addr] = cycle;
          end
        end
      end
    end
  end

  // host view of memory
  logic [511:0] host_memory [logic [29:0]];
  logic         touched_groups [logic [27:0]];

  function automatic logic [511:0] host_initial(input logic [29:0] line);
    logic [1:0] member;
    member = line[29:28];
    if (member == 2'd0)
      return tier_pattern(0, {12'd0, line[27:0]});
    return tier_pattern(1, {10'd0, member - 2'd1, line[27:0]});
  endfunction

  function automatic logic [511:0] host_read(input logic [29:0] line);
    if (host_memory.exists(line))
      return host_memory[line];
    return host_initial(line);
  endfunction

  // host requests
  typedef struct {
    logic         write;
    logic [39:0]  addr;
    logic [511:0] data;
    logic [63:0]  mask;
    logic         error;
    int           label;
  } request_t;

  request_t     requests[$];
  request_t     outstanding [256];
  logic [511:0] expected [256];
  logic         busy [256];
  logic         tag_lost [256];
  int           issued = 0;
  int           pushed = 0;
  int           answered = 0;
  logic [7:0]   next_tag = 8'd0;
  logic         second_beat = 1'b0;
  logic [7:0]   current_tag;
  int           host_ready_percent = 100;
  int           host_outstanding_limit = 256;
  int           first_beat_cycle [256];
  logic         latency_probe = 1'b0;
  int           probe_accept = -1;
  int           rate_start = 0;
  int           rate_first = -1;
  int           rate_last = -1;

  // cycles and data of labelled requests
  int           label_accept [int];
  int           label_answer [int];
  logic [511:0] label_data [int];
  logic [63:0]  label_mask [int];
  logic [511:0] label_line [int];

  always @(posedge clk) begin
    if (!mc_rst_n) begin
      host_req_valid <= 1'b0;
      second_beat = 1'b0;
    end else begin
      logic accepted;
      accepted = host_req_valid && host_req_ready;
      if (accepted && !second_beat) begin
        request_t request;
        request = requests.pop_front();
        outstanding[current_tag] = request;
        busy[current_tag] = 1'b1;
        if (rate_first < 0)
          rate_first = cycle;
        rate_last = cycle;
        if (latency_probe)
          probe_accept = cycle;
        if (trace)
          $display("%0d host req tag=%h w=%b addr=%h", cycle, current_tag, request.write, request.addr);
        first_beat_cycle[current_tag] = cycle;
        if (request.label >= 0) begin
          label_accept[request.label] = cycle;
          label_data[request.label] = request.data;
          label_mask[request.label] = request.mask;
        end
        issued++;
        if (!request.error)
          touched_groups[request.addr[27:0]] = 1'b1;
        if (!request.error || !request.write) begin
          if (request.write) begin
            logic [511:0] line;
            line = host_read(request.addr[29:0]);
            for (int b = 0; b < 64; b++)
              if (request.mask[b])
                line[8*b +: 8] = request.data[8*b +: 8];
            host_memory[request.addr[29:0]] = line;
          end else begin
            expected[current_tag] = host_read(request.addr[29:0]);
          end
        end
        if (request.write) begin
          second_beat = 1'b1;
          host_req_data <= request.data[511:256];
          host_req_mask <= request.mask[63:32];
          host_req_last <= 1'b1;
        end else begin
          host_req_valid <= 1'b0;
        end
      end else if (accepted && second_beat) begin
        second_beat = 1'b0;
        host_req_valid <= 1'b0;
      end
      if (!second_beat && (!host_req_valid || accepted) && requests.size() > 0 && !busy[next_tag] &&
          issued - answered < host_outstanding_limit) begin
        current_tag = next_tag;
        next_tag = next_tag + 8'd1;
        host_req_valid <= 1'b1;
        host_req_write <= requests[0].write;
        host_req_addr <= requests[0].addr;
        host_req_tag <= current_tag;
        host_req_data <= requests[0].data[255:0];
        host_req_mask <= requests[0].mask[31:0];
        host_req_last <= !requests[0].write;
      end
    end
  end

  // host responses
  logic [255:0] first_data [256];
  logic         first_error [256];
  logic         in_response = 1'b0;
  logic [7:0]   response_tag;

  always @(posedge clk) begin
    if (!mc_rst_n) begin
      host_rsp_ready <= 1'b0;
    end else begin
      if (host_rsp_valid && host_rsp_ready) begin
        logic [7:0] tag;
        logic       complete;
        tag = host_rsp_tag;
        complete = 1'b0;
        if (trace)
          $display("%0d host rsp tag=%h last=%b err=%b", cycle, tag, host_rsp_last, host_rsp_error);
        if (!busy[tag]) begin
          $error("response for idle tag %h", tag);
          errors++;
        end else if (in_response) begin
          if (tag != response_tag || !host_rsp_last) begin
            $error("response beats of tags %h and %h interleaved or too long", response_tag, tag);
            errors++;
          end
          in_response = 1'b0;
          complete = 1'b1;
        end else if (outstanding[tag].write) begin
          if (!host_rsp_last) begin
            $error("tag %h: write response without last", tag);
            errors++;
          end
          first_data[tag] = '0;
          first_error[tag] = host_rsp_error;
          complete = 1'b1;
        end else begin
          if (host_rsp_last) begin
            $error("tag %h: read response of one beat", tag);
            errors++;
          end
          in_response = 1'b1;
          response_tag = tag;
          first_data[tag] = host_rsp_data;
          first_error[tag] = host_rsp_error;
        end
        if (complete && busy[tag]) begin
          logic [511:0] line;
          line = {host_rsp_data, first_data[tag]};
          if (first_error[tag] != host_rsp_error) begin
            $error("tag %h: error differs between beats", tag);
            errors++;
          end
          if (host_rsp_error != outstanding[tag].error) begin
            $error("tag %h addr %h: error %b, expected %b", tag, outstanding[tag].addr, host_rsp_error, outstanding[tag].error);
            errors++;
          end else if (!outstanding[tag].write && !host_rsp_error && line != expected[tag]) begin
            $error("tag %h addr %h: read data %h, expected %h", tag, outstanding[tag].addr, line, expected[tag]);
            errors++;
          end else if ((outstanding[tag].write || host_rsp_error) && line != '0) begin
            $error("tag %h: data not zero", tag);
            errors++;
          end
          if (outstanding[tag].label >= 0) begin
            label_answer[outstanding[tag].label] = cycle;
            label_line[outstanding[tag].label] = line;
          end
          busy[tag] = 1'b0;
          answered++;
        end
      end
      host_rsp_ready <= $urandom_range(1, 100) <= host_ready_percent;
    end
  end

  // AHB-Lite master
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge fab_clk); while (!ahb_hreadyout);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge fab_clk); while (!ahb_hreadyout && !ahb_hresp);
    resp = ahb_hresp;
    if (trace)
      $display("%t ahb %b %h wdata %h -> rdata %h resp %b", $realtime, write, addr, wdata, ahb_hrdata, ahb_hresp);
    if (resp)
      @(posedge fab_clk);
    rdata = ahb_hrdata;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic resp;
    ahb_access(1'b1, addr, value, rdata, resp);
    if (resp) begin
      $error("register write %h ended with ERROR", addr);
      errors++;
    end
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    ahb_access(1'b0, addr, 32'd0, value, resp);
    if (resp) begin
      $error("register read %h ended with ERROR", addr);
      errors++;
    end
  endtask

  // request builders
  function automatic logic [39:0] line_address(input int member, input int group);
    return {10'd0, 2'(member), 28'(group)};
  endfunction

  task automatic read(input logic [39:0] addr, input logic error = 1'b0, input int label = -1);
    request_t request;
    request.write = 1'b0;
    request.addr = addr;
    request.data = '0;
    request.mask = '0;
    request.error = error;
    request.label = label;
    requests.push_back(request);
    pushed++;
  endtask

  task automatic write(input logic [39:0] addr, input logic [63:0] mask, input logic error = 1'b0, input int label = -1);
    request_t request;
    request.write = 1'b1;
    request.addr = addr;
    for (int k = 0; k < 16; k++)
      request.data[32*k +: 32] = $urandom();
    request.mask = mask;
    request.error = error;
    request.label = label;
    requests.push_back(request);
    pushed++;
  endtask

  task automatic arm(input int port, input logic [39:0] addr, input logic on_write);
    error_addr[port] = addr;
    error_on_write[port] = on_write;
    error_armed[port] = 1'b1;
  endtask

  // a write that the tier fails, answered with an error and never applied
  task automatic write_lost(input logic [39:0] addr, input logic [63:0] mask);
    request_t request;
    request.write = 1'b1;
    request.addr = addr;
    for (int k = 0; k < 16; k++)
      request.data[32*k +: 32] = $urandom();
    request.mask = mask;
    request.error = 1'b1;
    request.label = -1;
    requests.push_back(request);
    pushed++;
  endtask

  task automatic dump_state();
    $display("tier rsp valid %b ready %b pending %0d %0d sending %0d %0d cmd valid %b ready %b cycle %0d", rsp_valid, rsp_ready,
      pending[0].size(), pending[1].size(), sending[0], sending[1], cmd_valid, cmd_ready, cycle);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < pending[p].size(); i++)
        $display("pending %0d tag %h due %0d", p, pending[p][i].tag, pending[p][i].due);
    $display("remap fill %0d engine %0d hold %b; swap active %b; resp owner %0d answer %0d buffers %b; s2 %b s3 %b",
      dut.u_remap.fill_state, dut.u_remap.engine_state, dut.u_remap.hold_valid, dut.u_swap.active,
      dut.u_resp.owner, dut.u_resp.answer_state, dut.u_resp.buffer_valid, dut.u_tracker.s2_valid, dut.u_tracker.s3_valid);
    $display("resp head %h valid %b grant %b merge %b lookup_now %b lookup_valid %b allowed %b engine_set %h way %b",
      dut.u_resp.head_tag[0], dut.u_resp.head_valid, dut.fast_data_grant, dut.merge_valid, dut.u_remap.lookup_now,
      dut.lookup_valid, dut.lookup_allowed, dut.u_remap.engine_set, dut.u_remap.engine_way);
    for (int i = 0; i < TRACKER_DEPTH; i++)
      if (dut.u_tracker.entry_state[i] != 0)
        $display("entry %0d state %0d defer %b ready %b retrying %b group %h member %0d", i, dut.u_tracker.entry_state[i], dut.u_tracker.entry_defer[i],
          dut.u_tracker.entry_retry_ready[i], dut.u_tracker.entry_retrying[i], dut.u_tracker.entry_group[i], dut.u_tracker.entry_member[i]);
    for (int s = 0; s < 16; s++)
      if (dut.u_swap.active[s])
        $display("slot %0d state %0d group %h a %0d b %0d out %b pushed %b b0 %b b1 %b waits %b%b%b ref %b", s, dut.u_swap.state[s], dut.u_swap.group[s],
          dut.u_swap.a_member[s], dut.u_swap.b_member[s], dut.u_swap.written_out[s], dut.u_swap.read_pushed[s], dut.u_swap.beat0_seen[s], dut.u_swap.beat1_seen[s],
          dut.u_swap.fast_write_wait[s], dut.u_swap.slow_write_wait[s], dut.u_swap.tag_write_wait[s], dut.u_swap.slot_referenced[s]);
  endtask

  // fails when no response arrives for the given number of cycles
  task automatic drain(input int limit = 20000);
    int last_progress;
    int last_answered;
    last_progress = cycle;
    last_answered = answered;
    while ((requests.size() > 0 || answered != issued) && cycle - last_progress < limit) begin
      @(posedge clk);
      if (answered != last_answered) begin
        last_answered = answered;
        last_progress = cycle;
      end
    end
    if (answered != issued || requests.size() > 0) begin
      $error("%0d of %0d requests unanswered, %0d not issued", issued - answered, issued, requests.size());
      errors++;
      dump_state();
      for (int t = 0; t < 256; t++)
        if (busy[t])
          $display("waiting tag %h w %b addr %h", t, outstanding[t].write, outstanding[t].addr);
    end
    repeat (40) @(posedge clk);
  endtask

  // swap reads held at the tier
  localparam int ANSWER_BOUND = 40;
  localparam int UNRELATED_COUNT = 10;

  // bound on an unrelated read with the tiers at a latency of one cycle, and it grows
  // with the tier latency, because a hit read cannot be answered before its tier answers
  localparam int UNRELATED_BOUND = 25;

  task automatic hold(input int port, input logic [39:0] addr);
    hold_armed[port][addr] = 1'b1;
    hold_start[port][addr] = -1;
    hold_release[port][addr] = -1;
  endtask

  function automatic int released(input int port, input logic [39:0] addr);
    if (!hold_release[port].exists(addr))
      return -1;
    return hold_release[port][addr];
  endfunction

  // -1 when any of the reads was never released
  function automatic int first_release(input int port, input logic [39:0] addrs [$]);
    int first;
    first = released(port, addrs[0]);
    foreach (addrs[i])
      if (released(port, addrs[i]) < 0)
        return -1;
      else if (released(port, addrs[i]) < first)
        first = released(port, addrs[i]);
    return first;
  endfunction

  // one group in each of the sets that follow the swapping group's word
  function automatic int unrelated_group(input int word, input int n);
    return (word + 1 + n) * 32 + 7;
  endfunction

  task automatic warm_words(input int word, input int group);
    read(line_address(0, group));
    for (int n = 0; n < UNRELATED_COUNT; n++)
      read(line_address(0, unrelated_group(word, n)));
    drain();
  endtask

  task automatic unrelated_reads(input int word, input int first_label);
    for (int n = 0; n < UNRELATED_COUNT; n++)
      read(line_address(0, unrelated_group(word, n)), 1'b0, first_label + n);
  endtask

  task automatic check_hold(input string name, input int port, input logic [39:0] addr, input int trigger);
    hold_armed[port][addr] = 1'b0;
    if (!hold_start[port].exists(addr) || hold_start[port][addr] < 0) begin
      $error("case %s: no swap read of tier %0d address %h was seen, so nothing was held", name, port, addr);
      errors++;
    end else if (!label_accept.exists(trigger) || hold_start[port][addr] - label_accept[trigger] > ANSWER_BOUND) begin
      $error("case %s: the swap read reached tier %0d at cycle %0d, more than %0d cycles after its read was accepted", name, port,
        hold_start[port][addr], ANSWER_BOUND);
      errors++;
    end else if (released(port, addr) < 0) begin
      $error("case %s: the held read on tier %0d was never answered", name, port);
      errors++;
    end else begin
      $display("case %s: swap read of tier %0d address %h held from cycle %0d to %0d", name, port, addr,
        hold_start[port][addr], released(port, addr));
    end
  endtask

  task automatic check_unrelated(input string name, input int release_cycle, input int first_label, input int bound);
    int late;
    int slowest;
    late = 0;
    slowest = 0;
    for (int label = first_label; label < first_label + UNRELATED_COUNT; label++) begin
      int wait_cycles;
      if (!label_accept.exists(label) || !label_answer.exists(label)) begin
        $display("case %s: unrelated read %0d was never answered", name, label - first_label);
        late++;
        continue;
      end
      wait_cycles = label_answer[label] - label_accept[label];
      if (wait_cycles > slowest)
        slowest = wait_cycles;
      if (wait_cycles > bound || label_answer[label] >= release_cycle) begin
        $display("case %s: unrelated read %0d accepted at cycle %0d, answered at cycle %0d", name, label - first_label,
          label_accept[label], label_answer[label]);
        late++;
      end
    end
    if (late > 0) begin
      $error("case %s: %0d of %0d unrelated reads not answered within %0d cycles of acceptance and before the held read was released at cycle %0d (slowest %0d cycles)",
        name, late, UNRELATED_COUNT, bound, release_cycle, slowest);
      errors++;
    end else begin
      $display("case %s: %0d unrelated reads answered within %0d cycles while the swap read was held", name, UNRELATED_COUNT, slowest);
    end
  endtask

  task automatic show_requests(input string name, input int first_label, input int count);
    for (int label = first_label; label < first_label + count; label++)
      $display("case %s: request %0d accepted at cycle %0d, answered at cycle %0d", name, label - first_label,
        label_accept.exists(label) ? label_accept[label] : -1, label_answer.exists(label) ? label_answer[label] : -1);
  endtask

  task automatic check_accepted_while_held(input string name, input int release_cycle, input int first_label, input int count);
    for (int label = first_label; label < first_label + count; label++)
      if (!label_accept.exists(label) || label_accept[label] >= release_cycle) begin
        $error("case %s: request %0d was not accepted while the swap read was held (accepted at cycle %0d, held read released at cycle %0d)",
          name, label - first_label, label_accept.exists(label) ? label_accept[label] : -1, release_cycle);
        errors++;
      end
  endtask

  // a write merges only after every older read of its line has its data
  task automatic check_write_waits(input string name, input int release_cycle, input int label);
    if (!label_answer.exists(label) || release_cycle < 0 || label_answer[label] <= release_cycle) begin
      $error("case %s: the write was answered at cycle %0d, before the older read had its data at cycle %0d", name,
        label_answer.exists(label) ? label_answer[label] : -1, release_cycle);
      errors++;
    end
  endtask

  task automatic check_line(input string name, input int label, input logic [511:0] line, input string what);
    if (!label_line.exists(label) || label_line[label] !== line) begin
      $error("case %s: the read did not return %s", name, what);
      errors++;
    end
  endtask

  function automatic logic [63:0] byte_window(input int first, input int count);
    logic [63:0] mask;
    mask = '0;
    for (int b = first; b < first + count; b++)
      mask[b] = 1'b1;
    return mask;
  endfunction

  // labelled writes applied oldest first
  function automatic logic [511:0] merge_writes(input logic [511:0] line, input int first_label, input int count);
    for (int label = first_label; label < first_label + count; label++)
      if (label_data.exists(label))
        for (int b = 0; b < 64; b++)
          if (label_mask[label][b])
            line[8*b +: 8] = label_data[label][8*b +: 8];
    return line;
  endfunction

  // both tiers answer every command after one latency, drawn per case
  task automatic fix_latency(input string name, output int latency);
    latency = $urandom_range(1, 23);
    if ($value$plusargs("case_latency=%d", latency))
      ;
    if (latency < 1 || latency > 23) begin
      $error("case %s: tier latency %0d is outside 1 to 23 cycles", name, latency);
      errors++;
      latency = 1;
    end
    tier_latency_fixed[0] = latency;
    tier_latency_fixed[1] = latency;
    $display("case %s: both tiers answer after %0d cycles", name, latency);
  endtask

  // requests accepted and not yet answered, peak over a case
  int   peak_outstanding = 0;
  logic watch_outstanding = 1'b0;

  always @(posedge clk)
    if (watch_outstanding && issued - answered > peak_outstanding)
      peak_outstanding = issued - answered;

  task automatic check_peak(input string name);
    watch_outstanding = 1'b0;
    if (peak_outstanding >= TRACKER_DEPTH) begin
      $error("case %s: %0d requests were outstanding, so the case over-fills the tracker of %0d entries", name, peak_outstanding,
        TRACKER_DEPTH);
      errors++;
    end else begin
      $display("case %s: at most %0d requests outstanding", name, peak_outstanding);
    end
  endtask

  // waiting-write places taken in the tracker, peak per case and over the run
  localparam int MERGE_WAIT_DEPTH = TRACKER_DEPTH / 2 + 2;

  string place_case = "basic";
  int    peak_places = 0;
  int    run_peak_places = 0;
  logic  places_full = 1'b0;

  always @(posedge clk)
    if (mc_rst_n) begin
      int taken;
      taken = $countones(dut.u_tracker.wait_valid);
      if (taken > peak_places)
        peak_places = taken;
      if (taken > run_peak_places)
        run_peak_places = taken;
      if (taken >= MERGE_WAIT_DEPTH && !places_full) begin
        $error("case %s: all %0d waiting-write places taken at cycle %0d", place_case, taken, cycle);
        places_full = 1'b1;
        errors++;
      end
    end

  task automatic place_segment(input string next_case);
    $display("case %s: at most %0d waiting-write places taken", place_case, peak_places);
    place_case = next_case;
    peak_places = 0;
    places_full = 1'b0;
  endtask

  // reads of member 1 start swaps whose slow reads are held, writes of member 1 wait
  // behind them round robin over the groups, then unrelated reads in sets of their own
  task automatic waiting_writes(input string name, input int groups [$], input int count, input int stride, input int width,
                                input int first_label);
    int latency;
    int release_cycle;
    int word;
    int write_label;
    int read_label;
    int final_label;
    logic [39:0] held [$];

    fix_latency(name, latency);
    word = groups[$] >> 5;
    write_label = first_label + groups.size();
    read_label = write_label + count;
    final_label = read_label + UNRELATED_COUNT;
    foreach (groups[i])
      read(line_address(0, groups[i]));
    warm_words(word, groups[$]);

    foreach (groups[i]) begin
      held.push_back(40'(groups[i]));
      hold(1, held[i]);
    end
    peak_outstanding = 0;
    watch_outstanding = 1'b1;
    foreach (groups[i])
      read(line_address(1, groups[i]), 1'b0, first_label + i);
    for (int k = 0; k < count; k++)
      write(line_address(1, groups[k % groups.size()]), byte_window(stride * (k / groups.size()), width), 1'b0, write_label + k);
    unrelated_reads(word, read_label);
    drain();

    check_peak(name);
    foreach (groups[i])
      check_hold(name, 1, held[i], first_label + i);
    release_cycle = first_release(1, held);
    show_requests(name, first_label, groups.size() + count);
    check_accepted_while_held(name, release_cycle, first_label, groups.size() + count);
    check_unrelated(name, release_cycle, read_label, UNRELATED_BOUND + latency - 1);
    for (int k = 0; k < count; k++)
      check_write_waits(name, release_cycle, write_label + k);
    foreach (groups[i])
      check_line(name, first_label + i, host_initial(30'(line_address(1, groups[i]))), "the old data of member 1");

    foreach (groups[i]) begin
      read(line_address(1, groups[i]), 1'b0, final_label + i);
      read(line_address(0, groups[i]));
    end
    drain();
    foreach (groups[i]) begin
      logic [511:0] line;
      line = host_initial(30'(line_address(1, groups[i])));
      for (int k = i; k < count; k += groups.size())
        line = merge_writes(line, write_label + k, 1);
      check_line(name, final_label + i, line, "the writes of member 1 merged in age order");
    end
    tier_latency_fixed[0] = 0;
    tier_latency_fixed[1] = 0;
  endtask

  function automatic logic all_answered(input int first_label, input int count);
    for (int label = first_label; label < first_label + count; label++)
      if (!label_answer.exists(label))
        return 1'b0;
    return 1'b1;
  endfunction

  // per group a read of member 1 that starts a swap, then writes and reads of member 1
  // by turns, one step over every group at a time. the swap reads are held, so every
  // write waits, and a read between two writes makes the later write take a place.
  task automatic interleaved_writes(input string name, input int groups [$], input int steps, input int first_label);
    int latency;
    int release_cycle;
    int word;
    int count;
    int total;
    int read_label;
    int final_label;
    int next_label;
    int group_of [int];
    logic write_of [int];
    logic [511:0] merged [$];
    logic [39:0] held [$];

    fix_latency(name, latency);
    word = groups[$] >> 5;
    count = steps * groups.size();
    total = count + 2 * ((TRACKER_DEPTH - count) / 2);
    read_label = first_label + TRACKER_DEPTH;
    final_label = read_label + UNRELATED_COUNT;
    foreach (groups[i])
      read(line_address(0, groups[i]));
    warm_words(word, groups[$]);

    foreach (groups[i]) begin
      held.push_back(40'(groups[i]));
      hold(1, held[i]);
    end
    peak_outstanding = 0;
    watch_outstanding = 1'b1;

    // the host keeps one tracker entry free, so the unrelated reads never wait for one
    host_outstanding_limit = TRACKER_DEPTH - 1;
    next_label = first_label;
    for (int step = 0; step < steps; step++)
      foreach (groups[i]) begin
        group_of[next_label] = i;
        write_of[next_label] = step % 2 == 1;
        if (write_of[next_label])
          write(line_address(1, groups[i]), byte_window(20 + step / 2, 24), 1'b0, next_label);
        else
          read(line_address(1, groups[i]), 1'b0, next_label);
        next_label++;
      end
    unrelated_reads(word, read_label);
    for (int waited = 0; waited < HOLD_CYCLES && !all_answered(read_label, UNRELATED_COUNT); waited++)
      @(posedge clk);
    check_peak(name);

    // then fill the tracker with a read and a write per group in turn, still held
    host_outstanding_limit = TRACKER_DEPTH;
    for (int n = 0; next_label < first_label + total; n++) begin
      group_of[next_label] = n % groups.size();
      write_of[next_label] = 1'b0;
      read(line_address(1, groups[n % groups.size()]), 1'b0, next_label);
      group_of[next_label + 1] = n % groups.size();
      write_of[next_label + 1] = 1'b1;
      write(line_address(1, groups[n % groups.size()]), byte_window(20 + steps / 2 + n / groups.size(), 24), 1'b0, next_label + 1);
      next_label += 2;
    end
    for (int waited = 0; waited < HOLD_CYCLES && requests.size() > 0; waited++)
      @(posedge clk);
    $display("case %s: %0d requests outstanding with the tracker filled", name, issued - answered);
    drain();
    host_outstanding_limit = 256;

    foreach (groups[i])
      check_hold(name, 1, held[i], first_label + i);
    release_cycle = first_release(1, held);
    show_requests(name, first_label, total);
    check_accepted_while_held(name, release_cycle, first_label, total);
    check_unrelated(name, release_cycle, read_label, UNRELATED_BOUND + latency - 1);

    // read k of a group returns the old line with writes 1 to k - 1 merged
    foreach (groups[i]) begin
      int writes;
      merged.push_back(host_initial(30'(line_address(1, groups[i]))));
      writes = 0;
      for (int label = first_label; label < first_label + total; label++)
        if (group_of[label] != i)
          continue;
        else if (write_of[label]) begin
          check_write_waits(name, release_cycle, label);
          merged[i] = merge_writes(merged[i], label, 1);
          writes++;
        end else begin
          check_line(name, label, merged[i], $sformatf("the old data of member 1 with its %0d older writes", writes));
        end
    end

    foreach (groups[i]) begin
      read(line_address(1, groups[i]), 1'b0, final_label + i);
      read(line_address(0, groups[i]));
    end
    drain();
    foreach (groups[i])
      check_line(name, final_label + i, merged[i], "the writes of member 1 merged in age order");
    tier_latency_fixed[0] = 0;
    tier_latency_fixed[1] = 0;
  endtask

  // a held read answered now instead of at the end of its hold
  task automatic release_now(input int port, input logic [39:0] addr);
    hold_armed[port][addr] = 1'b0;
    foreach (pending[port][i])
      if (pending[port][i].held && pending[port][i].addr == addr)
        pending[port][i].due = cycle;
  endtask

  // a place that becomes ready in the cycle of a higher place's first merge beat
  logic [MERGE_WAIT_DEPTH-1:0] ready_before = '0;
  logic [MERGE_WAIT_DEPTH-1:0] ready_last = '0;
  logic [MERGE_WAIT_DEPTH-1:0] second_last = '0;
  logic                        lower_ready_seen = 1'b0;

  always @(posedge clk)
    if (mc_rst_n) begin
      logic [MERGE_WAIT_DEPTH-1:0] rising;
      rising = dut.u_tracker.wait_second & ~second_last;
      if (rising != '0 && (ready_last & ~ready_before & (rising - 1'b1)) != '0)
        lower_ready_seen = 1'b1;
      ready_before = ready_last;
      ready_last = dut.u_tracker.wait_ready;
      second_last = dut.u_tracker.wait_second;
    end

  // per iteration three fresh groups, each with a write of member 1 behind a held swap read.
  // a second write of the first line, issued at a swept cycle, takes the freed lowest place
  // when it reaches cycle 3 just as the first line's place is chosen to merge. that place
  // then becomes ready under the first beat of the second line's place.
  task automatic lower_place_writes(input string name, input int first_word, input int spacings [$], input int offsets [$],
                                    input int first_label);
    int latency;
    int iterations;
    int hazards;

    fix_latency(name, latency);
    iterations = 0;
    hazards = 0;
    foreach (spacings[s])
      foreach (offsets[o]) begin
        int label;
        int groups [3];
        int waited;
        int first_step;
        int last_step;
        logic [39:0] held [3];
        logic [511:0] line;
        logic ready;

        label = first_label + 10 * iterations;
        for (int i = 0; i < 3; i++) begin
          groups[i] = (first_word + iterations) * 32 + 3 + i;
          held[i] = 40'(groups[i]);
        end
        read(line_address(0, groups[0]));
        drain();

        // reads of member 1 of the third, first and second group, then a write of each
        foreach (held[i])
          hold(1, held[i]);
        read(line_address(1, groups[2]), 1'b0, label);
        read(line_address(1, groups[0]), 1'b0, label + 1);
        read(line_address(1, groups[1]), 1'b0, label + 2);
        write(line_address(1, groups[2]), '1, 1'b0, label + 3);
        write(line_address(1, groups[0]), '1, 1'b0, label + 4);
        write(line_address(1, groups[1]), '1, 1'b0, label + 5);
        ready = 1'b0;
        for (waited = 0; waited < 4 * ANSWER_BOUND && !ready; waited++) begin
          @(posedge clk);
          ready = requests.size() == 0 && dut.u_tracker.wait_valid == MERGE_WAIT_DEPTH'(3'b111);
        end
        foreach (held[i])
          if (!hold_start[1].exists(held[i]) || hold_start[1][held[i]] < 0) begin
            $error("case %s: iteration %0d: no swap read of member 1 of group %0d reached the slow tier", name, iterations, groups[i]);
            errors++;
            ready = 1'b0;
          end
        if (!ready) begin
          $error("case %s: iteration %0d: the three writes were not in places 0 to 2 within %0d cycles (places %b)", name, iterations,
            4 * ANSWER_BOUND, dut.u_tracker.wait_valid);
          errors++;
        end

        // free place 0
        release_now(1, held[2]);
        for (waited = 0; waited < 4 * ANSWER_BOUND && !(all_answered(label, 1) && all_answered(label + 3, 1)); waited++)
          @(posedge clk);
        if (!(all_answered(label, 1) && all_answered(label + 3, 1)) || dut.u_tracker.wait_valid[0]) begin
          $error("case %s: iteration %0d: the third group's read and write were not answered within %0d cycles of the release (places %b)",
            name, iterations, 4 * ANSWER_BOUND, dut.u_tracker.wait_valid);
          errors++;
        end

        // the tiers finish the third group's swap first, so that the answer of a held read
        // never queues behind another and the release cycle fixes when the places are ready
        ready = 1'b0;
        for (waited = 0; waited < 10 * ANSWER_BOUND && !ready; waited++) begin
          @(posedge clk);
          ready = sending[0] < 0 && sending[1] < 0 && pending[0].size() == 0 && pending[1].size() == 2;
        end
        if (!ready) begin
          $error("case %s: iteration %0d: the tiers still had %0d and %0d commands besides the two held reads after %0d cycles", name,
            iterations, pending[0].size(), pending[1].size() - 2, 10 * ANSWER_BOUND);
          errors++;
        end

        // release the first group, then the second, and issue the second write of the first
        lower_ready_seen = 1'b0;
        first_step = offsets[o] < 0 ? offsets[o] : 0;
        last_step = spacings[s] > offsets[o] ? spacings[s] : offsets[o];
        for (int step = first_step; step <= last_step; step++) begin
          if (step == 0)
            release_now(1, held[0]);
          if (step == spacings[s])
            release_now(1, held[1]);
          if (step == offsets[o])
            write(line_address(1, groups[0]), '1, 1'b0, label + 6);
          @(posedge clk);
        end
        drain();
        if (lower_ready_seen) begin
          hazards++;
          $display("case %s: iteration %0d, reads released %0d cycles apart, write issued %0d cycles after the first: a lower place became ready at a first beat",
            name, iterations, spacings[s], offsets[o]);
        end

        read(line_address(1, groups[0]), 1'b0, label + 7);
        read(line_address(1, groups[1]), 1'b0, label + 8);
        drain();
        for (int i = 0; i < 3; i++)
          check_line(name, label + (i + 1) % 3, host_initial(30'(line_address(1, groups[i]))),
            $sformatf("the old data of member 1 of group %0d (iteration %0d)", groups[i], iterations));
        line = merge_writes(host_initial(30'(line_address(1, groups[0]))), label + 4, 1);
        line = merge_writes(line, label + 6, 1);
        check_line(name, label + 7, line, $sformatf("both writes of member 1 of group %0d in age order (iteration %0d)", groups[0], iterations));
        line = merge_writes(host_initial(30'(line_address(1, groups[1]))), label + 5, 1);
        check_line(name, label + 8, line, $sformatf("the write of member 1 of group %0d over its old data (iteration %0d)", groups[1],
          iterations));
        iterations++;
      end

    $display("case %s: %0d of %0d iterations with a lower place ready at a first beat", name, hazards, iterations);
    if (hazards == 0) begin
      $error("case %s: in no iteration did a lower place become ready at another place's first beat, so the case missed its hazard", name);
      errors++;
    end
    tier_latency_fixed[0] = 0;
    tier_latency_fixed[1] = 0;
  endtask

  // a read of a slow line that finds every swap slot taken is sent to its slow slot and
  // defers its swap in its tracker entry, which it keeps after its response until the swap
  // is settled. sixteen held swaps take every slot, a read of member 2 of a further group
  // defers its swap, and a read issued after its answer must not take its entry, so that
  // the swap is carried out once the slots free: member 2 ends in the fast slot and the
  // swap counter counts it. the tracker's deferral flags are read only to know that the
  // case reached its hazard.
  localparam int SLOT_TOTAL = 16;

  logic deferred_seen = 1'b0;
  logic watch_deferred = 1'b0;

  always @(posedge clk)
    if (mc_rst_n && watch_deferred && dut.u_tracker.entry_defer != '0)
      deferred_seen = 1'b1;

  task automatic deferred_swap(input string name, input int first_word, input int first_label);
    int groups [SLOT_TOTAL + 1];
    int deferred_group;
    int waited;
    logic [39:0] held [SLOT_TOTAL];
    logic [39:0] meta_addr;
    logic [511:0] meta_line;
    logic [1:0] tag;
    logic [31:0] swaps_before;
    logic [31:0] swaps_after;
    logic [31:0] status;
    logic reached;

    foreach (groups[i])
      groups[i] = (first_word + i) * 32 + 11;
    deferred_group = groups[SLOT_TOTAL];
    foreach (groups[i])
      read(line_address(0, groups[i]));
    drain();
    register_read(12'h030, swaps_before);

    // every slot taken by a swap whose slow read is held, then the read that must defer
    foreach (held[i]) begin
      held[i] = 40'(groups[i]);
      hold(1, held[i]);
    end
    deferred_seen = 1'b0;
    watch_deferred = 1'b1;
    foreach (held[i])
      read(line_address(1, groups[i]), 1'b0, first_label + i);
    read(line_address(2, deferred_group), 1'b0, first_label + SLOT_TOTAL);
    for (waited = 0; waited < HOLD_CYCLES / 2 && !all_answered(first_label + SLOT_TOTAL, 1); waited++)
      @(posedge clk);
    if (!all_answered(first_label + SLOT_TOTAL, 1)) begin
      $error("case %s: the read of member 2 of group %0d was not answered within %0d cycles while the slots were held", name,
        deferred_group, HOLD_CYCLES / 2);
      errors++;
    end

    // a request after the answer takes the lowest free entry, while the slots are still held
    repeat (4) @(posedge clk);
    read(line_address(0, deferred_group), 1'b0, first_label + SLOT_TOTAL + 1);
    drain();
    watch_deferred = 1'b0;
    foreach (held[i])
      check_hold(name, 1, held[i], first_label + i);
    reached = deferred_seen && label_answer.exists(first_label + SLOT_TOTAL + 1) &&
      label_answer[first_label + SLOT_TOTAL + 1] < first_release(1, held);
    if (!deferred_seen) begin
      $error("case %s: no read deferred its swap, so the case missed its hazard", name);
      errors++;
    end else if (!reached) begin
      $error("case %s: the later read was answered at cycle %0d, after the held reads were released at cycle %0d, so the case missed its hazard",
        name, label_answer.exists(first_label + SLOT_TOTAL + 1) ? label_answer[first_label + SLOT_TOTAL + 1] : -1, first_release(1, held));
      errors++;
    end

    // the deferred swap is settled once the slots free, and the block then goes idle
    status = 0;
    for (int poll = 0; poll < 200 && !status[5]; poll++)
      register_read(12'h014, status);
    if (!status[5]) begin
      $error("case %s: STATUS.IDLE low 200 register reads after the held reads were released", name);
      errors++;
    end
    register_read(12'h030, swaps_after);
    meta_addr = {12'd0, META_BASE, 20'(deferred_group >> 8)};
    meta_line = tier_read(0, meta_addr);
    tag = meta_line[64 * deferred_group[7:5] + 2 * deferred_group[4:0] +: 2];
    if (tag != 2'd2 || swaps_after - swaps_before != 32'(SLOT_TOTAL + 1)) begin
      $error("case %s: the deferred swap of member 2 of group %0d was not carried out: its tag is %0d, and %0d swaps were counted, not %0d",
        name, deferred_group, tag, swaps_after - swaps_before, SLOT_TOTAL + 1);
      errors++;
    end else if (reached) begin
      $display("case %s: the read of member 2 of group %0d deferred its swap with all %0d slots taken, and the swap was carried out after they freed",
        name, deferred_group, SLOT_TOTAL);
    end
    read(line_address(2, deferred_group), 1'b0, first_label + SLOT_TOTAL + 2);
    read(line_address(0, deferred_group), 1'b0, first_label + SLOT_TOTAL + 3);
    drain();
    check_line(name, first_label + SLOT_TOTAL, host_initial(30'(line_address(2, deferred_group))), "the old data of member 2");
    check_line(name, first_label + SLOT_TOTAL + 2, host_initial(30'(line_address(2, deferred_group))), "member 2 after its swap");
  endtask

  // directed cases and a random mix
  int random_count = RANDOM_COUNT;
  int random_words = 4;
  int random_latency = 60;
  int random_host_ready = 80;
  int seed_value = 1;
  logic [31:0] value;

  initial begin
    if ($value$plusargs("count=%d", random_count))
      ;
    if ($value$plusargs("words=%d", random_words))
      ;
    if ($value$plusargs("latency=%d", random_latency))
      ;
    if ($value$plusargs("host_ready=%d", random_host_ready))
      ;
    if ($test$plusargs("trace"))
      trace = 1'b1;
    for (int i = 0; i < 256; i++)
      busy[i] = 1'b0;
    tier_ready_percent[0] = 100;
    tier_ready_percent[1] = 100;
    tier_latency_max[0] = 4;
    tier_latency_max[1] = 8;
    error_armed[0] = 1'b0;
    error_armed[1] = 1'b0;
    tier_latency_fixed[0] = 0;
    tier_latency_fixed[1] = 0;
    host_req_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    #20;
    $display("reset released at %t", $realtime);
    mc_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // wait for the sets to be cleared, then configure
    value = 0;
    while (!value[0])
      register_read(12'h014, value);
    register_write(12'h008, {4'd0, META_BASE, 20'd0});
    register_write(12'h004, 32'd1);
    $display("enabled at %t, cycle %0d", $realtime, cycle);
    if ($bits(dut.u_tracker.wait_valid) != MERGE_WAIT_DEPTH) begin
      $error("the tracker has %0d waiting-write places, not %0d", $bits(dut.u_tracker.wait_valid), MERGE_WAIT_DEPTH);
      errors++;
    end
    repeat (20) @(posedge clk);
    if (trace)
      $display("valid %b ready %b enable %b ready %b hold %b queue %0d", host_req_valid, host_req_ready, dut.cfg_enable, dut.engine_ready, dut.hold_requests, requests.size());
    repeat (10) @(posedge clk);

    // miss, fill, then a hit
    read(line_address(0, 5));
    drain();
    read(line_address(0, 5));
    drain();
    write(line_address(0, 5), 64'hffff_0000_ffff_00ff);
    read(line_address(0, 5));
    drain();

    // hit latency and line rate on lines that stay in the fast slot
    for (int g = 0; g < 32; g++)
      read(line_address(0, 1024 + g));
    drain();
    latency_probe = 1'b1;
    read(line_address(0, 1024));
    drain();
    latency_probe = 1'b0;
    rate_start = cycle;
    rate_first = -1;
    for (int n = 0; n < 200; n++)
      write(line_address(0, 1024 + n % 32), '1);
    drain();
    $display("FIGURE core_write_cycles_per_line %0.2f", real'(rate_last - rate_first) / 199.0);
    rate_first = -1;
    for (int n = 0; n < 200; n++)
      read(line_address(0, 1024 + n % 32));
    drain();
    $display("FIGURE core_read_cycles_per_line %0.2f", real'(rate_last - rate_first) / 199.0);

    // back-to-back write and read of one line, on both tiers
    write(line_address(2, 37), '1);
    read(line_address(2, 37));
    write(line_address(2, 37), 64'h0f0f);
    read(line_address(2, 37));
    drain();

    // a read that starts a swap, then reads and writes of the swapping line
    read(line_address(1, 6));
    read(line_address(1, 6));
    write(line_address(1, 6), 64'h00ff_00ff_00ff_00ff);
    read(line_address(1, 6));
    write(line_address(0, 6), 64'hffff_ffff_0000_0000);
    read(line_address(0, 6));
    drain();
    read(line_address(1, 6));
    read(line_address(0, 6));
    drain();

    // restore and promote
    read(line_address(3, 8));
    drain();
    read(line_address(2, 8));
    write(line_address(3, 8), 64'h1);
    write(line_address(0, 8), 64'h3);
    read(line_address(0, 8));
    read(line_address(3, 8));
    drain();
    read(line_address(2, 8));
    read(line_address(3, 8));
    read(line_address(0, 8));
    read(line_address(1, 8));
    drain();

    // out of range and reserved
    read({1'b1, 39'd7}, 1'b1);
    write({1'b1, 39'd7}, '1, 1'b1);
    read(line_address(1, {META_BASE, 20'd3}), 1'b1);
    write(line_address(0, {META_BASE, 20'd99}), '1, 1'b1);
    drain();

    // swaps in adjacent groups of one tag word
    for (int g = 64; g < 72; g++)
      read(line_address(1 + g % 3, g));
    drain();
    for (int g = 64; g < 72; g++)
      read(line_address(0, g));
    drain();

    // tier errors: fill, host read, both reads of a swap, host write
    arm(0, {12'd0, META_BASE, 20'd1}, 1'b0);
    read(line_address(0, 300), 1'b1);
    drain();
    read(line_address(0, 300));
    drain();
    arm(0, 40'd300, 1'b0);
    read(line_address(0, 300), 1'b1);
    drain();
    arm(1, {10'd0, 2'd0, 28'd301}, 1'b0);
    read(line_address(1, 301), 1'b1);
    write(line_address(1, 301), 64'h00ff_0000_0000_ff00);
    write(line_address(0, 301), 64'hf0);
    read(line_address(0, 301));
    drain();
    read(line_address(1, 301));
    read(line_address(0, 301));
    drain();
    arm(0, 40'd302, 1'b0);
    read(line_address(2, 302));
    write(line_address(0, 302), 64'h0f00_0000_0000_0000);
    read(line_address(0, 302), 1'b1);
    drain();
    read(line_address(2, 302));
    read(line_address(0, 302));
    drain();
    arm(0, 40'd303, 1'b1);
    write_lost(line_address(0, 303), 64'hffff);
    drain();
    read(line_address(0, 303));
    drain();

    // write behind a read of a swapping slow line, slow read held
    place_segment("A");
    warm_words(100, 3203);
    hold(1, 40'd3203);
    read(line_address(1, 3203), 1'b0, 0);
    write(line_address(1, 3203), 64'h0000_ffff_0000_ff0f, 1'b0, 1);
    unrelated_reads(100, 2);
    drain();
    check_hold("A", 1, 40'd3203, 0);
    show_requests("A", 0, 2);
    check_unrelated("A", released(1, 40'd3203), 2, ANSWER_BOUND);
    check_write_waits("A", released(1, 40'd3203), 1);
    check_line("A", 0, host_initial(30'(line_address(1, 3203))), "the old data of member 1");
    read(line_address(1, 3203));
    read(line_address(0, 3203));
    drain();

    // write behind a read of a swapping fast line, fast read held
    place_segment("B");
    warm_words(120, 3843);
    hold(0, 40'd3843);
    read(line_address(1, 3843), 1'b0, 100);
    read(line_address(0, 3843), 1'b0, 101);
    write(line_address(0, 3843), 64'hff00_0000_00ff_ffff, 1'b0, 102);
    unrelated_reads(120, 103);
    drain();
    check_hold("B", 0, 40'd3843, 100);
    show_requests("B", 100, 3);
    check_unrelated("B", released(0, 40'd3843), 103, ANSWER_BOUND);
    check_write_waits("B", released(0, 40'd3843), 102);
    check_line("B", 101, host_initial(30'(line_address(0, 3843))), "the old data of member 0");
    read(line_address(0, 3843));
    read(line_address(1, 3843));
    drain();

    // two writes waiting on one buffer line (message model, M1)
    place_segment("C");
    warm_words(140, 4483);
    hold(0, 40'd4483);
    read(line_address(1, 4483), 1'b0, 200);
    read(line_address(0, 4483), 1'b0, 201);
    write(line_address(0, 4483), '1, 1'b0, 202);
    write(line_address(0, 4483), '1, 1'b0, 203);
    read(line_address(0, 4483), 1'b0, 204);
    unrelated_reads(140, 205);
    drain();
    check_hold("C", 0, 40'd4483, 200);
    show_requests("C", 200, 5);
    check_accepted_while_held("C", released(0, 40'd4483), 200, 5);
    check_unrelated("C", released(0, 40'd4483), 205, ANSWER_BOUND);
    check_write_waits("C", released(0, 40'd4483), 202);
    check_write_waits("C", released(0, 40'd4483), 203);
    check_line("C", 201, host_initial(30'(line_address(0, 4483))), "the old data of member 0");
    check_line("C", 204, label_data.exists(203) ? label_data[203] : 'x, "the second write's data");
    read(line_address(0, 4483));
    read(line_address(1, 4483));
    drain();

    // three writes waiting on one swapping line, then unrelated reads
    place_segment("D");
    waiting_writes("D", '{5123}, 3, 12, 36, 300);

    // one write waiting on each of three swapping lines
    place_segment("E");
    waiting_writes("E", '{5763, 5795, 5827}, 3, 0, 36, 400);

    // twelve writes waiting on one swapping line, within the tracker
    place_segment("F");
    waiting_writes("F", '{6403}, 12, 4, 20, 500);

    // writes and reads by turns on one swapping line, up to a full tracker
    place_segment("G");
    interleaved_writes("G", '{7683}, 22, 600);

    // the same on five swapping lines, two writes each, then a full tracker
    place_segment("H");
    interleaved_writes("H", '{7043, 7075, 7107, 7139, 7171}, 4, 700);

    // a place that becomes ready below a place between its two merge beats
    place_segment("I");
    lower_place_writes("I", 320, '{1, 2}, '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8}, 1000);

    // a read that defers its swap with every slot taken keeps its entry until the swap is settled
    place_segment("J");
    deferred_swap("J", 400, 1400);

    // random mix over a few words with back-pressure
    place_segment("random");
    tier_ready_percent[0] = 70;
    tier_ready_percent[1] = 60;
    tier_latency_max[0] = random_latency / 2;
    tier_latency_max[1] = random_latency;
    host_ready_percent = random_host_ready;
    for (int n = 0; n < random_count; n++) begin
      int group;
      int member;
      group = $urandom_range(0, 2) * 32 + $urandom_range(0, 5) + ($urandom_range(0, random_words - 1) << 13);
      member = $urandom_range(0, 3);
      if ($urandom_range(0, 1))
        read(line_address(member, group));
      else
        write(line_address(member, group), {$urandom(), $urandom()});
    end
    drain();

    // every line touched reads back as the model holds it
    tier_ready_percent[0] = 100;
    tier_ready_percent[1] = 100;
    host_ready_percent = 100;
    foreach (host_memory[line])
      read({10'd0, line});
    drain();

    for (int poll = 0; poll < 2000; poll++) begin
      register_read(12'h014, value);
      if (value[5])
        break;
    end
    if (!value[5]) begin
      $error("STATUS.IDLE low after the traffic: %h (host %b tracker %b remap %b swap %b fast %b slow %b resp %b)", value,
        dut.host_idle, dut.tracker_idle, dut.remap_idle, dut.swap_idle, dut.fast_idle, dut.slow_idle, dut.resp_idle);
      dump_state();
      errors++;
    end

    // memory as the tags in the metadata region place it
    if (BREAK_METADATA || $test$plusargs("break_metadata")) begin
      logic [39:0] meta_addr;
      meta_addr = {12'd0, META_BASE, 20'd0};
      tier_memory[0][meta_addr] = tier_read(0, meta_addr) ^ 512'h1000;
    end
    foreach (touched_groups[touched])
      for (int m = 0; m < 4; m++) begin
      logic [29:0]  line;
      logic [27:0]  group;
      logic [1:0]   member;
      logic [1:0]   tag;
      logic [511:0] meta_line;
      logic [39:0]  meta_addr;
      logic [511:0] stored;
      line = {2'(m), touched};
      group = line[27:0];
      member = line[29:28];
      meta_addr = {12'd0, META_BASE, group[27:8]};
      meta_line = tier_read(0, meta_addr);
      tag = meta_line[64*group[7:5] + 2*group[4:0] +: 2];
      if (member == tag)
        stored = tier_read(0, {12'd0, group});
      else
        stored = tier_read(1, {10'd0, (member == 2'd0 ? tag : member) - 2'd1, group});
      if (stored != host_read(line)) begin
        $error("line %h is not where its tag %0d places it", line, tag);
        errors++;
      end
      end

    place_segment("");
    $display("run: at most %0d of %0d waiting-write places taken", run_peak_places, MERGE_WAIT_DEPTH);

    if (issued != pushed || issued == 0) begin
      $error("%0d requests issued of %0d", issued, pushed);
      errors++;
    end

    register_read(12'h030, value);
    $display("swaps %0d, fast commands %0d, slow commands %0d, requests %0d", value, commands[0], commands[1], issued);
    if (errors == 0)
      $display("PASS core smoke");
    else
      $display("FAIL core smoke, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("time-out");
    $finish;
  end

endmodule
