`timescale 1ns/1ps

module offing_rse_tb;
  import rse_ref_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_META_BASE = 12'h008;
  localparam bit [11:0] REG_RATE = 12'h00c;
  localparam bit [11:0] REG_RESUME = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_CNT_READ = 12'h020;
  localparam bit [11:0] REG_CNT_WRITE = 12'h024;
  localparam bit [11:0] REG_CNT_HIT = 12'h028;
  localparam bit [11:0] REG_CNT_MISS = 12'h02c;
  localparam bit [11:0] REG_CNT_SWAP = 12'h030;
  localparam bit [11:0] REG_CNT_ERROR = 12'h034;
  localparam bit [11:0] REG_CNT_TRACKER_FULL = 12'h038;
  localparam int COUNTERS = 7;

  localparam bit [31:0] ID_VALUE = 32'h5253_4501;

  localparam int ST_READY = 0;
  localparam int ST_SOURCE_LO = 1;
  localparam int ST_DRAINING = 2;
  localparam int ST_SWITCHING = 3;
  localparam int ST_PAUSED = 4;
  localparam int ST_IDLE = 5;

  localparam real PERIOD_LO = 1.666;
  localparam real PERIOD_FAB = 2.5;
  localparam real PERIOD_SCAN = 10.0;

  string test_name = "workload";
  int    seed = 1;

  // clocks
  real  period_hi = 1.176;
  logic clk_mc_hi = 0;
  logic clk_mc_lo = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
  logic bench_lo = 0;
  wire  bench_clk = bench_lo ? clk_mc_lo : clk_mc_hi;

  initial begin
    #0.31;
    forever #(period_hi / 2.0) clk_mc_hi = ~clk_mc_hi;
  end

  initial begin
    #0.47;
    forever #(PERIOD_LO / 2.0) clk_mc_lo = ~clk_mc_lo;
  end

  // a stopped clk_fab keeps its level
  bit fab_stopped = 0;

  initial begin
    #0.93;
    forever #(PERIOD_FAB / 2.0) clk_fab = fab_stopped ? clk_fab : ~clk_fab;
  end

  initial begin
    #1.7;
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge bench_clk)
    cycle++;

  // resets and test pins
  logic        mc_rst_n = 1;
  logic        fab_rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  // host port
  wire         host_req_valid;
  wire         host_req_ready;
  wire         host_req_write;
  wire [39:0]  host_req_addr;
  wire [7:0]   host_req_tag;
  wire [255:0] host_req_data;
  wire [31:0]  host_req_mask;
  wire         host_req_last;
  wire         host_rsp_valid;
  wire         host_rsp_ready;
  wire [7:0]   host_rsp_tag;
  wire [255:0] host_rsp_data;
  wire         host_rsp_last;
  wire         host_rsp_error;

  // register port
  wire         ahb_hsel;
  wire [11:0]  ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [2:0]   ahb_hsize;
  wire [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  // tier ports
  wire         fast_cmd_valid;
  wire         fast_cmd_ready;
  wire         fast_cmd_write;
  wire [39:0]  fast_cmd_addr;
  wire [7:0]   fast_cmd_tag;
  wire [255:0] fast_cmd_data;
  wire [31:0]  fast_cmd_mask;
  wire         fast_cmd_last;
  wire         fast_rsp_valid;
  wire         fast_rsp_ready;
  wire [7:0]   fast_rsp_tag;
  wire [255:0] fast_rsp_data;
  wire         fast_rsp_last;
  wire         fast_rsp_error;
  wire         slow_cmd_valid;
  wire         slow_cmd_ready;
  wire         slow_cmd_write;
  wire [39:0]  slow_cmd_addr;
  wire [7:0]   slow_cmd_tag;
  wire [255:0] slow_cmd_data;
  wire [31:0]  slow_cmd_mask;
  wire         slow_cmd_last;
  wire         slow_rsp_valid;
  wire         slow_rsp_ready;
  wire [7:0]   slow_rsp_tag;
  wire [255:0] slow_rsp_data;
  wire         slow_rsp_last;
  wire         slow_rsp_error;

  // random start: every input is driven from $urandom until the first reset
  bit          random_inputs = 0;
  logic        rnd_host_req_valid;
  logic        rnd_host_req_write;
  logic [39:0] rnd_host_req_addr;
  logic        rnd_host_rsp_ready;
  logic        rnd_ahb_hsel;
  logic [1:0]  rnd_ahb_htrans;
  logic        rnd_ahb_hwrite;
  logic [11:0] rnd_ahb_haddr;
  logic        rnd_fast_cmd_ready;
  logic        rnd_fast_rsp_valid;
  logic        rnd_slow_cmd_ready;
  logic        rnd_slow_rsp_valid;
  logic [7:0]  rnd_tag;
  logic [255:0] rnd_data;

  wire         agent_host_req_valid;
  wire         agent_host_req_write;
  wire [39:0]  agent_host_req_addr;
  wire         agent_host_rsp_ready;
  wire         agent_ahb_hsel;
  wire [1:0]   agent_ahb_htrans;
  wire         agent_ahb_hwrite;
  wire [11:0]  agent_ahb_haddr;
  wire         agent_fast_cmd_ready;
  wire         agent_fast_rsp_valid;
  wire         agent_slow_cmd_ready;
  wire         agent_slow_rsp_valid;
  wire [7:0]   agent_fast_rsp_tag;
  wire [7:0]   agent_slow_rsp_tag;
  wire [255:0] agent_fast_rsp_data;
  wire [255:0] agent_slow_rsp_data;

  assign host_req_valid = random_inputs ? rnd_host_req_valid : agent_host_req_valid;
  assign host_req_write = random_inputs ? rnd_host_req_write : agent_host_req_write;
  assign host_req_addr = random_inputs ? rnd_host_req_addr : agent_host_req_addr;
  assign host_rsp_ready = random_inputs ? rnd_host_rsp_ready : agent_host_rsp_ready;
  assign ahb_hsel = random_inputs ? rnd_ahb_hsel : agent_ahb_hsel;
  assign ahb_htrans = random_inputs ? rnd_ahb_htrans : agent_ahb_htrans;
  assign ahb_hwrite = random_inputs ? rnd_ahb_hwrite : agent_ahb_hwrite;
  assign ahb_haddr = random_inputs ? rnd_ahb_haddr : agent_ahb_haddr;
  assign fast_cmd_ready = random_inputs ? rnd_fast_cmd_ready : agent_fast_cmd_ready;
  assign fast_rsp_valid = random_inputs ? rnd_fast_rsp_valid : agent_fast_rsp_valid;
  assign slow_cmd_ready = random_inputs ? rnd_slow_cmd_ready : agent_slow_cmd_ready;
  assign slow_rsp_valid = random_inputs ? rnd_slow_rsp_valid : agent_slow_rsp_valid;
  assign fast_rsp_tag = random_inputs ? rnd_tag : agent_fast_rsp_tag;
  assign slow_rsp_tag = random_inputs ? ~rnd_tag : agent_slow_rsp_tag;
  assign fast_rsp_data = random_inputs ? rnd_data : agent_fast_rsp_data;
  assign slow_rsp_data = random_inputs ? ~rnd_data : agent_slow_rsp_data;

  always @(posedge clk_mc_hi) begin
    #0.1;
    if (random_inputs) begin
      rnd_host_req_valid = $urandom();
      rnd_host_req_write = $urandom();
      rnd_host_req_addr = {$urandom(), $urandom()};
      rnd_host_rsp_ready = $urandom();
      rnd_fast_cmd_ready = $urandom();
      rnd_fast_rsp_valid = $urandom();
      rnd_slow_cmd_ready = $urandom();
      rnd_slow_rsp_valid = $urandom();
      rnd_tag = $urandom();
      rnd_data = {8{$urandom()}};
    end
  end

  always @(posedge clk_fab) begin
    #0.2;
    if (random_inputs) begin
      rnd_ahb_hsel = $urandom();
      rnd_ahb_htrans = $urandom();
      rnd_ahb_hwrite = $urandom();
      rnd_ahb_haddr = $urandom();
    end
  end

  offing_rse dut (
    .clk_mc_hi      (clk_mc_hi),
    .clk_mc_lo      (clk_mc_lo),
    .mc_rst_n       (mc_rst_n),
    .clk_fab        (clk_fab),
    .fab_rst_n      (fab_rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_req_mask  (host_req_mask),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .fast_cmd_valid (fast_cmd_valid),
    .fast_cmd_ready (fast_cmd_ready),
    .fast_cmd_write (fast_cmd_write),
    .fast_cmd_addr  (fast_cmd_addr),
    .fast_cmd_tag   (fast_cmd_tag),
    .fast_cmd_data  (fast_cmd_data),
    .fast_cmd_mask  (fast_cmd_mask),
    .fast_cmd_last  (fast_cmd_last),
    .fast_rsp_valid (fast_rsp_valid),
    .fast_rsp_ready (fast_rsp_ready),
    .fast_rsp_tag   (fast_rsp_tag),
    .fast_rsp_data  (fast_rsp_data),
    .fast_rsp_last  (fast_rsp_last),
    .fast_rsp_error (fast_rsp_error),
    .slow_cmd_valid (slow_cmd_valid),
    .slow_cmd_ready (slow_cmd_ready),
    .slow_cmd_write (slow_cmd_write),
    .slow_cmd_addr  (slow_cmd_addr),
    .slow_cmd_tag   (slow_cmd_tag),
    .slow_cmd_data  (slow_cmd_data),
    .slow_cmd_mask  (slow_cmd_mask),
    .slow_cmd_last  (slow_cmd_last),
    .slow_rsp_valid (slow_rsp_valid),
    .slow_rsp_ready (slow_rsp_ready),
    .slow_rsp_tag   (slow_rsp_tag),
    .slow_rsp_data  (slow_rsp_data),
    .slow_rsp_last  (slow_rsp_last),
    .slow_rsp_error (slow_rsp_error)
  );

  rse_host_agent u_host (
    .clk       (bench_clk),
    .rst_n     (mc_rst_n && !random_inputs),
    .req_valid (agent_host_req_valid),
    .req_ready (host_req_ready),
    .req_write (agent_host_req_write),
    .req_addr  (agent_host_req_addr),
    .req_tag   (host_req_tag),
    .req_data  (host_req_data),
    .req_mask  (host_req_mask),
    .req_last  (host_req_last),
    .rsp_valid (host_rsp_valid),
    .rsp_ready (agent_host_rsp_ready),
    .rsp_tag   (host_rsp_tag),
    .rsp_data  (host_rsp_data),
    .rsp_last  (host_rsp_last),
    .rsp_error (host_rsp_error)
  );

  rse_tier_model #(.TIER(FAST)) u_fast (
    .clk       (bench_clk),
    .rst_n     (mc_rst_n && !random_inputs),
    .cmd_valid (fast_cmd_valid),
    .cmd_ready (agent_fast_cmd_ready),
    .cmd_write (fast_cmd_write),
    .cmd_addr  (fast_cmd_addr),
    .cmd_tag   (fast_cmd_tag),
    .cmd_data  (fast_cmd_data),
    .cmd_mask  (fast_cmd_mask),
    .cmd_last  (fast_cmd_last),
    .rsp_valid (agent_fast_rsp_valid),
    .rsp_ready (fast_rsp_ready),
    .rsp_tag   (agent_fast_rsp_tag),
    .rsp_data  (agent_fast_rsp_data),
    .rsp_last  (fast_rsp_last),
    .rsp_error (fast_rsp_error)
  );

  rse_tier_model #(.TIER(SLOW)) u_slow (
    .clk       (bench_clk),
    .rst_n     (mc_rst_n && !random_inputs),
    .cmd_valid (slow_cmd_valid),
    .cmd_ready (agent_slow_cmd_ready),
    .cmd_write (slow_cmd_write),
    .cmd_addr  (slow_cmd_addr),
    .cmd_tag   (slow_cmd_tag),
    .cmd_data  (slow_cmd_data),
    .cmd_mask  (slow_cmd_mask),
    .cmd_last  (slow_cmd_last),
    .rsp_valid (agent_slow_rsp_valid),
    .rsp_ready (slow_rsp_ready),
    .rsp_tag   (agent_slow_rsp_tag),
    .rsp_data  (agent_slow_rsp_data),
    .rsp_last  (slow_rsp_last),
    .rsp_error (slow_rsp_error)
  );

  // in test mode the AHB side runs on scan_clk
  wire ahb_clk = test_mode ? scan_clk : clk_fab;

  rse_ahb_master u_ahb (
    .clk       (ahb_clk),
    .rst_n     (fab_rst_n && !random_inputs),
    .hsel      (agent_ahb_hsel),
    .haddr     (agent_ahb_haddr),
    .htrans    (agent_ahb_htrans),
    .hwrite    (agent_ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // checks on the clk_mc side
  bit checks_on = 0;
  bit paused_check = 0;
  bit disabled_check = 0;

  task automatic check_mc_quiet(string when);
    if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || fast_cmd_valid !== 1'b0 ||
        slow_cmd_valid !== 1'b0 || fast_rsp_ready !== 1'b0 || slow_rsp_ready !== 1'b0)
      fail($sformatf("%s: a valid or ready is high (host req_ready %b rsp_valid %b, fast cmd_valid %b rsp_ready %b, slow cmd_valid %b rsp_ready %b)",
                     when, host_req_ready, host_rsp_valid, fast_cmd_valid, fast_rsp_ready, slow_cmd_valid, slow_rsp_ready));
  endtask

  always @(negedge mc_rst_n) begin
    if (checks_on) begin
      foreach (swap_seen[group])
        if (swap_seen[group] + 1500 >= cycle)
          rse_ref::ref_forget_group(group);
      swap_seen.delete();
      rse_ref::clear_counts();
      host_ready_forbidden = 1;
      disabled_check = 1;
      paused_check = 0;
      bench_lo = 0;
      #0.001;
      check_mc_quiet("as mc_rst_n asserts");
    end
  end

  always @(posedge bench_clk) begin
    #0.1;
    if (checks_on) begin
      if (!mc_rst_n)
        check_mc_quiet("during mc_rst_n");
      else if (paused_check)
        check_mc_quiet("while paused after a rate switch");
      if (mc_rst_n && disabled_check && (host_rsp_valid !== 1'b0 || fast_cmd_valid !== 1'b0 || slow_cmd_valid !== 1'b0))
        fail($sformatf("a transfer is offered before the enable is set after mc_rst_n (host rsp_valid %b, fast cmd_valid %b, slow cmd_valid %b)",
                       host_rsp_valid, fast_cmd_valid, slow_cmd_valid));
      if (mc_rst_n && !test_mode && scan_out !== 16'h0000)
        fail($sformatf("scan_out is 0x%04h in operation", scan_out));
    end
  end

  // tracker-full model: mc_rst_n clears the counter, and the model steps after the agents
  always @(negedge mc_rst_n)
    rse_ref::tracker_restart(0);

  always @(posedge bench_clk) begin
    #0.2;
    rse_ref::tracker_sample((fast_rsp_valid === 1'b1 && fast_rsp_ready === 1'b1) ||
                            (slow_rsp_valid === 1'b1 && slow_rsp_ready === 1'b1),
                            (fast_cmd_valid === 1'b1 && fast_cmd_ready === 1'b1 && fast_cmd_tag[7] === 1'b1 &&
                             !in_meta(longint'(fast_cmd_addr))) ||
                            (slow_cmd_valid === 1'b1 && slow_cmd_ready === 1'b1 && slow_cmd_tag[7] === 1'b1),
                            (u_host.active_valid && u_host.active_beat) ? int'(u_host.active.tag) : -1);
  end

  // helpers
  int     next_word = 'h2000;
  longint watchdog_ns = 100000;

  function automatic longint unsigned fresh_group();
    longint unsigned group;
    group = longint'(next_word) * 32;
    next_word++;
    return group;
  endfunction

  task automatic mc_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    u_ahb.read(addr, value);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    u_ahb.write(addr, value);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] care = '1);
    bit [31:0] value;
    u_ahb.read(addr, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (bits 0x%08h)", addr, value, expected, care));
  endtask

  // a register access may end with ERROR for up to 13 ns after mc_rst_n is released
  realtime mc_released_at = 0;

  always @(posedge mc_rst_n)
    mc_released_at = $realtime;

  function automatic bit error_expected_now();
    return !mc_rst_n || $realtime - 0.2 <= mc_released_at + 13.0;
  endfunction

  task automatic wait_status(int bit_index, bit level, int limit, string what);
    bit [31:0] value;
    int        resp;
    for (int poll = 0; poll < limit; poll++) begin
      u_ahb.transfer(0, REG_STATUS, 3'd2, 0, value, resp);
      if (resp == 1 && !error_expected_now())
        fail($sformatf("STATUS read ended with ERROR %0.1f ns after mc_rst_n was released", $realtime - mc_released_at));
      if (resp == 0 && value[bit_index] == level)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s), STATUS 0x%08h", bit_index, level, what, value));
  endtask

  task automatic setup();
    wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
    reg_write(REG_META_BASE, 32'(meta_base));
    reg_expect(REG_META_BASE, 32'(meta_base) & 32'h0ff0_0000);
    host_ready_forbidden = 0;
    disabled_check = 0;
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'h1);
  endtask

  task automatic drain_host(int limit = 40000);
    int waited;
    waited = 0;
    @(posedge bench_clk);
    while ((host_queue.size() > 0 || host_active || rse_ref::inflight_count() > 0) && waited < limit) begin
      @(posedge bench_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d requests queued and %0d in flight after %0d cycles", host_queue.size(), rse_ref::inflight_count(), limit));
      for (int tag = 0; tag < 256; tag++)
        if (inflight_valid[tag])
          $display("  in flight: %s 0x%0h tag 0x%02h accepted in cycle %0d",
                   inflight[tag].write ? "write" : "read", inflight[tag].addr, tag, inflight[tag].accept_cycle);
      host_queue.delete();
    end
  endtask

  task automatic wait_quiet();
    bit [31:0] value;
    drain_host();
    for (int poll = 0; poll < 300; poll++) begin
      u_ahb.read(REG_STATUS, value);
      if (value[ST_IDLE] && u_fast.idle() && u_slow.idle())
        return;
    end
    fail($sformatf("block not idle after its requests ended: STATUS 0x%08h, fast tier idle %0d, slow tier idle %0d",
                   value, u_fast.idle(), u_slow.idle()));
  endtask

  // at rest nothing counts, so the value read closes the model's context and opens the next. Without a swap
  // and with at most 23 requests outstanding the bounds are both 0.
  task automatic check_tracker_full(bit [31:0] value);
    if (!tracker_known)
      return;
    rse_ref::tracker_check(value, cycle, cycle, "at rest");
    $display("tracker full: counter grew by %0d from cycle %0d, ports allow %0d to %0d, at most %0d requests in flight, %s",
             value - tracker_value, tracker_from, tracker_low, tracker_high, tracker_peak,
             tracker_swap >= 0 ? "swaps seen" : "no swap");
    rse_ref::tracker_restart(value);
  endtask

  // the register file takes a read two or three cycles after its address phase
  task automatic tracker_read(string what, output bit [31:0] value, output longint taken, input bit immediate = 0);
    int resp;
    u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp, immediate);
    taken = u_ahb.address_cycle;
    if (resp != 0)
      fail($sformatf("CNT_TRACKER_FULL read %s ended with response %0d", what, resp));
    else
      rse_ref::tracker_check(value, taken + 2, taken + 3, what);
  endtask

  task automatic check_counters();
    bit [31:0] reads;
    bit [31:0] writes;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] swaps;
    bit [31:0] errors;
    bit [31:0] full;
    reg_read(REG_CNT_READ, reads);
    reg_read(REG_CNT_WRITE, writes);
    reg_read(REG_CNT_HIT, hits);
    reg_read(REG_CNT_MISS, misses);
    reg_read(REG_CNT_SWAP, swaps);
    reg_read(REG_CNT_ERROR, errors);
    reg_read(REG_CNT_TRACKER_FULL, full);
    $display("counters: read %0d write %0d hit %0d miss %0d swap %0d error %0d tracker full %0d",
             reads, writes, hits, misses, swaps, errors, full);
    if (reads != 32'(count_read))
      fail($sformatf("CNT_READ is %0d, %0d reads were accepted", reads, count_read));
    if (writes != 32'(count_write))
      fail($sformatf("CNT_WRITE is %0d, %0d writes were accepted", writes, count_write));
    if (hits + misses != 32'(count_lookup))
      fail($sformatf("CNT_HIT + CNT_MISS is %0d, %0d lookups were due", hits + misses, count_lookup));
    if (misses != 32'(count_fill))
      fail($sformatf("CNT_MISS is %0d, %0d fills were seen", misses, count_fill));
    if (longint'(swaps) > count_own_slow_read || 2 * longint'(swaps) < count_own_slow_read)
      fail($sformatf("CNT_SWAP is %0d, with %0d swap reads of slow lines", swaps, count_own_slow_read));
    if (errors != 32'(count_error))
      fail($sformatf("CNT_ERROR is %0d, %0d error responses were seen", errors, count_error));
    check_tracker_full(full);
  endtask

  task automatic final_checks();
    wait_quiet();
    rse_ref::check_location_map();
    check_counters();
  endtask

  task automatic select_bin(bit lo);
    forever begin
      @(negedge clk_mc_hi);
      if (!clk_mc_lo)
        break;
    end
    bench_lo = lo;
  endtask

  // traffic
  longint unsigned pool [$];
  int              traffic_read_pct = 50;
  int              traffic_bad_pct = 0;
  bit              traffic_run = 0;
  int              traffic_sent = 0;

  task automatic send_random(longint unsigned group);
    longint unsigned addr;
    int              member;
    member = $urandom_range(3);
    addr = line_addr(member, group);
    if (int'($urandom_range(99)) < traffic_bad_pct) begin
      if ($urandom_range(1))
        addr = addr | (longint'($urandom_range(1023, 1)) << 30);
      else
        addr = line_addr(member, (meta_base & ~(META_LINES - 1)) | longint'($urandom_range(1048575)));
    end
    if (int'($urandom_range(99)) < traffic_read_pct)
      rse_ref::send_read(addr);
    else
      rse_ref::send_write(addr, rse_ref::random_line(), rse_ref::random_mask());
    traffic_sent++;
  endtask

  task automatic random_traffic(int count, int depth = 6);
    repeat (count) begin
      while (host_queue.size() >= depth)
        @(posedge bench_clk);
      send_random(pool[$urandom_range(pool.size() - 1)]);
    end
  endtask

  task automatic background_traffic();
    while (traffic_run) begin
      if (host_queue.size() < 4)
        send_random(pool[$urandom_range(pool.size() - 1)]);
      else
        @(posedge bench_clk);
    end
  endtask

  function automatic void add_word(int word, int count = 32);
    for (int index = 0; index < count; index++)
      pool.push_back(longint'(word) * 32 + longint'(index));
  endfunction

  function automatic void default_tiers();
    rse_ref::set_tier(FAST, 12, 12, 100, 100);
    rse_ref::set_tier(SLOW, 20, 20, 100, 100);
    tier_cfg[FAST].stall_until = 0;
    tier_cfg[SLOW].stall_until = 0;
    host_gap_pct = 0;
    host_beat_gap_pct = 0;
    host_rsp_ready_pct = 100;
  endfunction

  function automatic longint find_command(int tier, bit write, longint unsigned addr, longint earliest);
    foreach (cmd_log[index])
      if (cmd_log[index].tier == tier && cmd_log[index].write == write &&
          cmd_log[index].addr == addr && cmd_log[index].cycle >= earliest)
        return cmd_log[index].cycle;
    return -1;
  endfunction

  function automatic void note_spacing(string what, int expected);
    if (accept_log.size() < 2)
      return;
    for (int index = 1; index < accept_log.size(); index++)
      if (accept_log[index] - accept_log[index - 1] != expected) begin
        $display("note: %s accepted %0d cycles apart, not %0d", what, accept_log[index] - accept_log[index - 1], expected);
        return;
      end
  endfunction

  function automatic longint unsigned slow_slot(int slot, longint unsigned group);
    return (longint'(slot - 1) << 28) | group;
  endfunction

  task automatic warm(longint unsigned group);
    rse_ref::send_read(line_addr(0, group ^ 1));
    drain_host();
  endtask

  task automatic wait_tier_response(int tier, longint unsigned addr, int previous, int limit = 3000);
    for (int waited = 0; waited < limit; waited++) begin
      if (rsp_done.exists(tier_key(tier, addr)) && rsp_done[tier_key(tier, addr)] > previous)
        return;
      @(posedge bench_clk);
    end
    fail($sformatf("no %s tier response for address 0x%0h", tier == FAST ? "fast" : "slow", addr));
  endtask

  function automatic int responses_of(int tier, longint unsigned addr);
    return rsp_done.exists(tier_key(tier, addr)) ? rsp_done[tier_key(tier, addr)] : 0;
  endfunction

  task automatic read_all_members(longint unsigned group);
    for (int member = 0; member < 4; member++)
      rse_ref::send_read(line_addr(member, group));
  endtask

  function automatic void check_injections_used();
    foreach (injections[index])
      if (injections[index].error)
        fail($sformatf("the error injected on the next %s %s of 0x%0h never happened", injections[index].tier == FAST ? "fast" : "slow",
                       injections[index].write ? "write" : "read", injections[index].addr));
    injections.delete();
  endfunction

  // rate switch as the power manager runs it
  task automatic start_switch(bit to_lo);
    bit [31:0] value;
    tier_cfg_t saved [2];

    // slow tiers keep the drain going long enough for STATUS to show it
    saved = tier_cfg;
    rse_ref::set_tier(FAST, 150, 0, saved[FAST].cmd_ready_pct, saved[FAST].rsp_valid_pct);
    rse_ref::set_tier(SLOW, 200, 0, saved[SLOW].cmd_ready_pct, saved[SLOW].rsp_valid_pct);
    mc_cycles(40);
    reg_write(REG_RATE, 32'(to_lo));
    host_ready_forbidden = 1;
    reg_read(REG_STATUS, value);
    if (traffic_run && (!value[ST_DRAINING] || value[ST_IDLE] || value[ST_PAUSED]))
      fail($sformatf("rate switch to %s: STATUS 0x%08h while requests drain", to_lo ? "lo" : "hi", value));
    tier_cfg = saved;
  endtask

  task automatic wait_paused(bit to_lo, output real bound_lo_cycles);
    bit [31:0] value;
    realtime   started;
    realtime   finished;
    value = 0;
    for (int poll = 0; poll < 400; poll++) begin
      started = $realtime;
      reg_read(REG_STATUS, value);
      if (value[ST_PAUSED] && value[ST_SOURCE_LO] == to_lo)
        break;
    end
    finished = $realtime;
    bound_lo_cycles = (finished - last_activity) / PERIOD_LO;
    if (!value[ST_PAUSED] || value[ST_SOURCE_LO] != to_lo || value[ST_DRAINING] || value[ST_SWITCHING]) begin
      fail($sformatf("rate switch to %s: STATUS 0x%08h, not paused on the new source", to_lo ? "lo" : "hi", value));
      bound_lo_cycles = -1;
    end
    paused_check = 1;
    $display("rate switch to %s: last port transfer at %0.3f ns, STATUS read from %0.3f to %0.3f ns (%0.1f cycles of clk_mc_lo) showed PAUSED",
             to_lo ? "lo" : "hi", last_activity, started, finished, (finished - started) / PERIOD_LO);
  endtask

  task automatic resume(bit to_lo);
    mc_cycles(8);
    paused_check = 0;
    host_ready_forbidden = 0;
    reg_write(REG_RESUME, 32'h1);
    reg_expect(REG_STATUS, (32'(to_lo) << ST_SOURCE_LO) | 32'h1, 32'h1f);
    reg_expect(REG_RATE, 32'(to_lo), 32'h1);
    reg_expect(REG_RESUME, 32'h0);
  endtask

  task automatic rate_switch(bit to_lo, output real bound_lo_cycles);
    start_switch(to_lo);
    wait_paused(to_lo, bound_lo_cycles);

    // channel controllers move to the new bin
    mc_cycles(8);
    select_bin(to_lo);
    resume(to_lo);
  endtask

  task automatic test_workload();
    longint unsigned groups [$];
    longint          worst;
    longint          latency;
    longint          issued;
    int              tier;
    bit              write;
    longint unsigned addr;
    real             rate;

    rse_ref::set_tier(FAST, 20, 8, 100, 100);
    rse_ref::set_tier(SLOW, 24, 8, 100, 100);
    setup();
    for (int word = 0; word < 4; word++)
      for (int index = 0; index < 32; index++)
        groups.push_back(longint'('h1000 + word) * 32 + longint'(index));
    for (int word = 0; word < 4; word++)
      rse_ref::send_read(line_addr(0, groups[word * 32]));
    wait_quiet();

    // latency of single hits
    worst = 0;
    cmd_log_enable = 1;
    for (int trial = 0; trial < 6; trial++) begin
      longint unsigned group;
      group = groups[1 + trial];
      cmd_log.delete();
      case (trial % 3)
        0: begin
          rse_ref::send_read(line_addr(0, group));
          tier = FAST;
          write = 0;
          addr = group;
        end
        1: begin
          rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), '1);
          tier = FAST;
          write = 1;
          addr = group;
        end
        default: begin
          rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), '1);
          tier = SLOW;
          write = 1;
          addr = slow_slot(1, group);
        end
      endcase
      drain_host();
      issued = find_command(tier, write, addr, host_last_accept);
      if (verbose)
        foreach (cmd_log[index])
          $display("  log: tier %0d cycle %0d write %0d addr 0x%0h tag 0x%02h (accepted %0d)", cmd_log[index].tier,
                   cmd_log[index].cycle, cmd_log[index].write, cmd_log[index].addr, cmd_log[index].tag, host_last_accept);
      if (issued < 0) begin
        fail($sformatf("no tier command seen for the hit on group 0x%0h", group));
        continue;
      end
      latency = issued - host_last_accept;
      $display("hit latency: %s of member %0d, %s tier command valid %0d cycles after the request was accepted",
               write ? "write" : "read", trial % 3 == 2 ? 1 : 0, tier == FAST ? "fast" : "slow", latency);
      if (latency > worst)
        worst = latency;
      mc_cycles(60);
    end
    cmd_log_enable = 0;
    cmd_log.delete();
    $display("FIGURE hit_latency_cycles %0d", worst);

    // line rate on hits that start no swap
    $display("tier latency: fast 20 to 28 cycles, slow 24 to 32 cycles; tier commands and host responses never stalled");
    accept_log.delete();
    for (int index = 0; index < 256; index++)
      rse_ref::send_write(line_addr(index % 4, groups[index % 128]), rse_ref::random_line(), '1);
    drain_host();
    rate = real'(accept_log[$] - accept_log[0]) / real'(accept_log.size() - 1);
    $display("write hits: %0d lines accepted in %0d cycles", accept_log.size(), accept_log[$] - accept_log[0] + 1);
    $display("FIGURE hit_write_cycles_per_line %0.2f", rate);
    mc_cycles(100);
    accept_log.delete();
    for (int index = 0; index < 256; index++)
      rse_ref::send_read(line_addr(0, groups[(index * 5) % 128]));
    drain_host();
    rate = real'(accept_log[$] - accept_log[0]) / real'(accept_log.size() - 1);
    $display("read hits of fast lines: %0d lines accepted in %0d cycles", accept_log.size(), accept_log[$] - accept_log[0] + 1);
    $display("FIGURE hit_read_cycles_per_line %0.2f", rate);
    accept_log.delete();
    wait_quiet();
    check_counters();

    // mixed traffic with swaps, for power
    pool = groups;
    traffic_read_pct = 60;
    host_gap_pct = 10;
    $display("FIGURE power_window_start_ns %0.1f", $realtime);
    random_traffic(2000);
    drain_host();
    $display("FIGURE power_window_end_ns %0.1f", $realtime);
    final_checks();
  endtask

  task automatic test_ordering();
    longint unsigned group;
    longint unsigned base;
    longint unsigned restore_groups [$];
    int              previous;

    // groups whose tags software set before enabling
    base = fresh_group();
    for (int index = 0; index < 8; index++) begin
      rse_ref::preload_tag(base + longint'(index), 1 + index % 3);
      restore_groups.push_back(base + longint'(index));
    end
    setup();

    // one line at the minimum spacing
    for (int member = 0; member < 2; member++) begin
      group = fresh_group();
      warm(group);
      accept_log.delete();
      rse_ref::send_write(line_addr(member, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(member, group));
      rse_ref::send_write(line_addr(member, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_write(line_addr(member, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(member, group));
      rse_ref::send_read(line_addr(member, group));
      rse_ref::send_write(line_addr(member, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(member, group));
      drain_host();
    end
    wait_quiet();

    // read of member 2 in cycle 0, write of member 0 in cycle 2, cached word and missing word
    for (int cold = 0; cold < 2; cold++) begin
      group = fresh_group();
      if (!cold)
        warm(group);
      accept_log.delete();
      rse_ref::send_read(line_addr(2, group));
      rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      drain_host();
      note_spacing("read and write of one group", 2);
      wait_quiet();
      read_all_members(group);
      drain_host();
    end

    // the slow read of line A fails after a host write merged into line B
    group = fresh_group();
    warm(group);
    rse_ref::inject(SLOW, 0, slow_slot(2, group), CLASS_OWN, 150, 1);
    previous = responses_of(FAST, group);
    rse_ref::send(0, line_addr(2, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    wait_tier_response(FAST, group, previous);
    rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
    drain_host();
    wait_quiet();
    read_all_members(group);
    drain_host();

    // line A arrives and answers the read, then line B fails
    group = fresh_group();
    warm(group);
    rse_ref::inject(FAST, 0, group, CLASS_OWN, 150, 1);
    previous = responses_of(SLOW, slow_slot(2, group));
    rse_ref::send(0, line_addr(2, group), '0, '0, RULE_NEVER, WRITE_DONE);
    wait_tier_response(SLOW, slow_slot(2, group), previous);
    rse_ref::send(0, line_addr(0, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    rse_ref::send(0, line_addr(0, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
    drain_host();
    wait_quiet();
    read_all_members(group);
    drain_host();

    // read, write, read of a slow member
    for (int slow = 0; slow < 2; slow++) begin
      group = fresh_group();
      warm(group);
      if (slow)
        rse_ref::inject(SLOW, 0, slow_slot(2, group), CLASS_OWN, 120, 0);
      rse_ref::send_read(line_addr(2, group));
      rse_ref::send_write(line_addr(2, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(2, group));
      drain_host();
    end

    // swaps in adjacent groups of one word, and in one set
    group = fresh_group();
    warm(group + 8);
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_read(line_addr(2, group + 1));
    rse_ref::send_read(line_addr(3, group + 2));
    rse_ref::send_read(line_addr(1, group + 3));
    rse_ref::send_read(line_addr(2, group + 4));
    rse_ref::send_read(line_addr(1, group + 256 * 32));
    rse_ref::send_read(line_addr(3, group + 512 * 32 + 1));
    drain_host();
    rse_ref::send_read(line_addr(0, group));
    rse_ref::send_read(line_addr(2, group + 1));
    rse_ref::send_read(line_addr(1, group + 2));
    rse_ref::send_read(line_addr(2, group + 3));
    rse_ref::send_write(line_addr(0, group + 4), rse_ref::random_line(), rse_ref::random_mask());
    drain_host();
    wait_quiet();

    // a write waits at a stalled fast port while a read of another member starts a swap
    for (int member = 1; member < 3; member++) begin
      group = fresh_group();
      warm(group);
      tier_cfg[FAST].stall_until = cycle + 80;
      rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(member, group));
      drain_host();
      wait_quiet();
      read_all_members(group);
      drain_host();
    end
    group = fresh_group();
    warm(group);
    tier_cfg[SLOW].stall_until = cycle + 80;
    rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_read(line_addr(1, group));
    drain_host();

    // read, read, write of one line that is swapping
    group = fresh_group();
    warm(group);
    rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 120, 0);
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_read(line_addr(1, group));
    drain_host();

    // three members of one group two cycles apart
    group = fresh_group();
    warm(group);
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_read(line_addr(2, group));
    rse_ref::send_read(line_addr(3, group));
    drain_host();
    wait_quiet();
    read_all_members(group);
    drain_host();

    // read-modify-write of a swapping line
    group = fresh_group();
    warm(group);
    rse_ref::inject(SLOW, 0, slow_slot(3, group), CLASS_OWN, 60, 0);
    rse_ref::send_read(line_addr(3, group));
    rse_ref::send_write(line_addr(3, group), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_read(line_addr(3, group));
    rse_ref::send_write(line_addr(3, group), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_read(line_addr(0, group));
    drain_host();

    // restore and promote, with every member requested while it runs
    foreach (restore_groups[index]) begin
      int tag;
      int target;
      group = restore_groups[index];
      tag = 1 + index % 3;
      target = 1 + (tag % 3);
      rse_ref::send_read(line_addr(target, group));
      case (index % 4)
        0: rse_ref::send_write(line_addr(tag, group), rse_ref::random_line(), rse_ref::random_mask());
        1: rse_ref::send_read(line_addr(0, group));
        2: rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
        default: rse_ref::send_read(line_addr(tag, group));
      endcase
      rse_ref::send_read(line_addr(target, group));
      rse_ref::send_write(line_addr(target, group), rse_ref::random_line(), rse_ref::random_mask());
      if (index % 2)
        drain_host();
    end
    drain_host();
    wait_quiet();
    foreach (restore_groups[index])
      read_all_members(restore_groups[index]);
    drain_host();

    // dense traffic on two groups
    pool.delete();
    group = fresh_group();
    pool.push_back(group);
    pool.push_back(group + 1);
    pool.push_back(restore_groups[0]);
    traffic_read_pct = 50;
    random_traffic(800, 12);
    final_checks();
    check_injections_used();
  endtask

  task automatic test_misses();
    int              set_words [8];
    longint unsigned group;
    longint unsigned promote_group;

    for (int index = 0; index < 8; index++)
      set_words[index] = 'h4040 + 256 * index;
    for (int index = 0; index < 32; index += 3)
      rse_ref::preload_tag(longint'(set_words[6]) * 32 + longint'(index), 1 + index % 3);
    promote_group = longint'(set_words[6]) * 32 + 9;
    setup();

    // eight words in one set: every way is evicted many times
    pool.delete();
    for (int index = 0; index < 8; index++)
      for (int member = 0; member < 4; member++)
        pool.push_back(longint'(set_words[index]) * 32 + longint'($urandom_range(31)));
    traffic_read_pct = 60;
    random_traffic(500);
    wait_quiet();

    // swaps in four words pin every way of the set; a fifth word then misses
    rse_ref::set_tier(SLOW, 250, 0, 100, 100);
    for (int index = 0; index < 4; index++) begin
      rse_ref::send_read(line_addr(0, longint'(set_words[index]) * 32 + 5));
      drain_host();
    end
    accept_log.delete();
    for (int index = 0; index < 4; index++)
      rse_ref::send_read(line_addr(1, longint'(set_words[index]) * 32 + 5));
    mc_cycles(12);
    rse_ref::send_read(line_addr(0, longint'(set_words[4]) * 32 + 5));
    rse_ref::send_write(line_addr(2, longint'(set_words[5]) * 32 + 7), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_write(line_addr(1, longint'(set_words[0]) * 32 + 5), rse_ref::random_line(), rse_ref::random_mask());
    rse_ref::send_read(line_addr(0, longint'(set_words[1]) * 32 + 5));
    rse_ref::send_read(line_addr(1, longint'(set_words[7]) * 32 + 5));
    drain_host();
    wait_quiet();
    for (int index = 0; index < 8; index++)
      read_all_members(longint'(set_words[index]) * 32 + 5);
    drain_host();
    wait_quiet();

    // evictions while a restore and promote holds its way
    rse_ref::set_tier(SLOW, 150, 20, 100, 100);
    rse_ref::send_read(line_addr(1 + rse_ref::stored_tag(promote_group) % 3, promote_group));
    for (int index = 0; index < 8; index++)
      if (index != 6)
        rse_ref::send_read(line_addr(0, longint'(set_words[index]) * 32 + 20));
    rse_ref::send_write(line_addr(0, promote_group), rse_ref::random_line(), rse_ref::random_mask());
    for (int index = 0; index < 8; index++)
      if (index != 6)
        rse_ref::send_write(line_addr(3, longint'(set_words[index]) * 32 + 21), rse_ref::random_line(), rse_ref::random_mask());
    read_all_members(promote_group);
    drain_host();
    default_tiers();
    wait_quiet();

    // more swapping reads than swap slots
    rse_ref::set_tier(SLOW, 200, 40, 100, 100);
    for (int index = 0; index < 20; index++) begin
      group = longint'('h4100 + index) * 32 + longint'(index);
      warm(group);
    end
    for (int index = 0; index < 20; index++)
      rse_ref::send_read(line_addr(1 + index % 3, longint'('h4100 + index) * 32 + longint'(index)));
    for (int index = 0; index < 20; index++) begin
      group = longint'('h4100 + index) * 32 + longint'(index);
      rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(1 + index % 3, group));
    end
    drain_host();
    default_tiers();
    wait_quiet();
    for (int index = 0; index < 20; index++)
      read_all_members(longint'('h4100 + index) * 32 + longint'(index));
    drain_host();

    // misses with swaps and back-pressure
    rse_ref::set_tier(FAST, 6, 30, 70, 80);
    rse_ref::set_tier(SLOW, 10, 60, 60, 80);
    random_traffic(500);
    default_tiers();
    final_checks();
  endtask

  task automatic test_backpressure();
    longint unsigned group;
    bit              stalls_run;

    for (int index = 0; index < 8; index++)
      rse_ref::preload_tag(longint'('h5100) * 32 + longint'(index), 1 + index % 3);
    setup();
    pool.delete();
    for (int word = 0; word < 3; word++)
      for (int index = 0; index < 8; index++)
        pool.push_back(longint'('h5100 + 256 * word) * 32 + longint'(index));

    // hits on fast lines held at the tier fill the tracker, and the counter must grow
    group = longint'('h5400) * 32;
    warm(group);
    wait_quiet();
    check_counters();
    rse_ref::set_tier(FAST, 200, 0, 100, 100);
    for (int index = 0; index < 40; index++)
      rse_ref::send_read(line_addr(0, group + longint'(index % 32)));
    drain_host();
    wait_quiet();
    check_counters();
    if (tracker_low == 0)
      fail("the ports never showed the tracker full with a request waiting");

    // more requests in flight than the tracker holds
    rse_ref::set_tier(FAST, 150, 50, 100, 100);
    rse_ref::set_tier(SLOW, 250, 50, 100, 100);
    for (int index = 0; index < 64; index++)
      send_random(pool[index % pool.size()]);
    drain_host();
    wait_quiet();

    rse_ref::set_tier(FAST, 4, 30, 40, 50);
    rse_ref::set_tier(SLOW, 8, 50, 35, 50);
    host_rsp_ready_pct = 30;
    host_gap_pct = 20;
    host_beat_gap_pct = 30;
    traffic_read_pct = 55;

    // long stalls on one port at a time
    stalls_run = 1;
    fork
      begin
        int turn;
        turn = 0;
        while (stalls_run) begin
          mc_cycles(250);
          case (turn % 4)
            0: tier_cfg[FAST].stall_until = cycle + 120;
            1: tier_cfg[SLOW].stall_until = cycle + 120;
            2: begin
              host_rsp_ready_pct = 0;
              mc_cycles(120);
              host_rsp_ready_pct = 30;
            end
            default: begin
              tier_cfg[FAST].rsp_valid_pct = 0;
              tier_cfg[SLOW].rsp_valid_pct = 0;
              mc_cycles(100);
              tier_cfg[FAST].rsp_valid_pct = 50;
              tier_cfg[SLOW].rsp_valid_pct = 50;
            end
          endcase
          turn++;
        end
      end
    join_none
    random_traffic(1500, 10);
    stalls_run = 0;
    drain_host();
    host_rsp_ready_pct = 100;
    default_tiers();
    final_checks();
  endtask

  task automatic test_errors();
    longint unsigned group;
    longint unsigned promote_group;
    int              previous;

    promote_group = fresh_group() + 3;
    rse_ref::preload_tag(promote_group, 1);
    rse_ref::preload_tag(promote_group + 1, 3);
    setup();

    // out of range and reserved groups
    group = fresh_group();
    warm(group);
    for (int bit_index = 30; bit_index < 40; bit_index += 3) begin
      rse_ref::send_read(line_addr(bit_index % 4, group) | (64'd1 << bit_index));
      rse_ref::send_write(line_addr(bit_index % 4, group + 1) | (64'd1 << bit_index), rse_ref::random_line(), '1);
    end
    rse_ref::send_read(line_addr(1, group) | (64'h3ff << 30));
    for (int member = 0; member < 4; member++) begin
      rse_ref::send_read(line_addr(member, meta_base + longint'(member) * 'h3_3333));
      rse_ref::send_write(line_addr(member, meta_base + 'hf_ffff - longint'(member)), rse_ref::random_line(), '1);
    end
    rse_ref::send_read(line_addr(2, meta_base + 'h10));
    rse_ref::send_write(line_addr(0, meta_base), rse_ref::random_line(), '1);
    drain_host();
    wait_quiet();

    // fill errors on a read, a write and a read that would swap
    for (int trial = 0; trial < 3; trial++) begin
      group = fresh_group();
      rse_ref::inject(FAST, 0, meta_line_of(group), CLASS_OWN, 0, 1);
      case (trial)
        0: rse_ref::send(0, line_addr(0, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
        1: rse_ref::send(1, line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_ALWAYS, WRITE_LOST);
        default: rse_ref::send(0, line_addr(2, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
      endcase
      drain_host();
      wait_quiet();
      read_all_members(group);
      drain_host();
    end

    // tier read error on a host read of a fast line
    group = fresh_group();
    warm(group);
    rse_ref::inject(FAST, 0, group, CLASS_HOST, 0, 1);
    rse_ref::send(0, line_addr(0, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    drain_host();
    rse_ref::send_read(line_addr(0, group));
    drain_host();

    // tier read error on a read answered from slow memory while its group swaps
    group = fresh_group();
    warm(group);
    rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 200, 0);
    rse_ref::send_read(line_addr(1, group));
    drain_host();
    rse_ref::inject(SLOW, 0, slow_slot(2, group), CLASS_HOST, 0, 1);
    rse_ref::send(0, line_addr(2, group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    drain_host();
    wait_quiet();
    read_all_members(group);
    drain_host();

    // tier read error on the read that a restore and promote answers at once
    rse_ref::inject(SLOW, 0, slow_slot(2, promote_group), CLASS_ANY, 0, 1);
    rse_ref::send(0, line_addr(2, promote_group), '0, '0, RULE_ALWAYS, WRITE_DONE);
    drain_host();
    wait_quiet();
    read_all_members(promote_group);
    drain_host();

    // tier write errors on host writes, fast and slow
    group = fresh_group();
    warm(group);
    rse_ref::inject(FAST, 1, group, CLASS_HOST, 0, 1);
    rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_ALWAYS, WRITE_UNSURE);
    drain_host();
    rse_ref::inject(SLOW, 1, slow_slot(1, group), CLASS_HOST, 0, 1);
    rse_ref::send(1, line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_ALWAYS, WRITE_UNSURE);
    drain_host();
    rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), '1);
    rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), '1);
    read_all_members(group);
    drain_host();

    // swap read errors: line A fails, then line B fails, with waiting reads and merged writes
    for (int failing = 0; failing < 2; failing++) begin
      group = fresh_group();
      warm(group);
      if (failing == 0)
        rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 100, 1);
      else
        rse_ref::inject(FAST, 0, group, CLASS_OWN, 100, 1);
      rse_ref::send(0, line_addr(1, group), '0, '0, failing == 0 ? RULE_ALWAYS : RULE_NEVER, WRITE_DONE);
      rse_ref::send(0, line_addr(1, group), '0, '0, failing == 0 ? RULE_ALWAYS : RULE_NEVER, WRITE_DONE);
      rse_ref::send(0, line_addr(0, group), '0, '0, failing == 1 ? RULE_ALWAYS : RULE_NEVER, WRITE_DONE);
      rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
      rse_ref::send(1, line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
      rse_ref::send_read(line_addr(2, group));
      drain_host();
      wait_quiet();
      read_all_members(group);
      drain_host();
      wait_quiet();
    end

    // swap read error during a restore and promote
    rse_ref::inject(FAST, 0, promote_group + 1, CLASS_OWN, 40, 1);
    rse_ref::send(0, line_addr(1, promote_group + 1), '0, '0, RULE_NEVER, WRITE_DONE);
    rse_ref::send_read(line_addr(3, promote_group + 1));
    rse_ref::send_read(line_addr(0, promote_group + 1));
    drain_host();
    wait_quiet();
    read_all_members(promote_group + 1);
    drain_host();

    final_checks();
    check_injections_used();
  endtask

  rse_rate_latency u_rate_latency (.*);

  task automatic test_rate();
    real bound_down;
    real bound_up;
    real bound;

    setup();
    u_rate_latency.run();
    pool.delete();
    add_word('h6000, 16);
    add_word('h6101, 16);
    traffic_read_pct = 55;
    traffic_run = 1;
    fork
      background_traffic();
    join_none
    mc_cycles(1500);
    rate_switch(1, bound_down);
    mc_cycles(1500);
    rate_switch(0, bound_up);
    mc_cycles(1000);

    // the old bin written back while the block drains cancels the switch
    start_switch(1);
    host_ready_forbidden = 0;
    reg_write(REG_RATE, 32'h0);
    wait_status(ST_DRAINING, 0, 100, "DRAINING after the switch was cancelled");
    reg_expect(REG_STATUS, 32'h1, 32'h1f);
    reg_expect(REG_RATE, 32'h0, 32'h1);
    mc_cycles(1000);

    // a RATE write while paused starts a new switch with the ports idle
    start_switch(1);
    wait_paused(1, bound);
    reg_write(REG_RATE, 32'h0);
    wait_paused(0, bound);
    resume(0);
    mc_cycles(1000);
    traffic_run = 0;
    drain_host();
    // the bench sees the switch only through STATUS, so the figure includes one register read
    $display("switch time in clk_mc_lo cycles, from the last port transfer to the end of the STATUS read that showed the new source: to lo %0.1f, to hi %0.1f",
             bound_down, bound_up);
    $display("FIGURE rate_switch_bound_lo_cycles %0.1f", bound_down > bound_up ? bound_down : bound_up);
    final_checks();
  endtask

  // reset pulses start just after a clk_fab edge, so the next access can use the first cycle after release
  task automatic reset_pulse(bit mc, bit fab, real length);
    @(posedge clk_fab);
    #0.1;
    if (mc)
      mc_rst_n = 0;
    if (fab)
      fab_rst_n = 0;
    #(length);
    mc_rst_n = 1;
    fab_rst_n = 1;
  endtask

  task automatic first_access_after_reset(bit mc_side);
    bit [31:0] value;
    int        resp;
    u_ahb.transfer(0, REG_ID, 3'd2, 0, value, resp, 1);
    if (resp == 0 && value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset returned 0x%08h", value));
    if (resp != 0 && !(mc_side && resp == 1 && error_expected_now()))
      fail($sformatf("ID read in the first cycle after %s returned response %0d", mc_side ? "mc_rst_n" : "fab_rst_n", resp));
  endtask

  // META_BASE holds 0 before the write, and an access that ends with ERROR has no effect
  task automatic first_write_after_reset(bit mc_side, bit [31:0] data);
    bit [31:0] value;
    int        resp;
    u_ahb.transfer(1, REG_META_BASE, 3'd2, data, value, resp, 1);
    if (resp != 0 && !(mc_side && resp == 1 && error_expected_now()))
      fail($sformatf("META_BASE write in the first cycle after %s returned response %0d", mc_side ? "mc_rst_n" : "fab_rst_n", resp));
    if ($realtime < mc_released_at + 14.0)
      #(mc_released_at + 14.0 - $realtime);
    u_ahb.read(REG_META_BASE, value);
    if (value != (resp == 0 ? data & 32'h0ff0_0000 : 32'h0))
      fail($sformatf("META_BASE reads 0x%08h after a write of 0x%08h with response %0d in the first cycle after %s",
                     value, data, resp, mc_side ? "mc_rst_n" : "fab_rst_n"));
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_META_BASE, 32'h0);
    reg_expect(REG_RATE, 32'h0);
    reg_expect(REG_RESUME, 32'h0);
    wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
    reg_expect(REG_STATUS, 32'h21);
    for (int index = 0; index < COUNTERS; index++)
      reg_expect(REG_CNT_READ + 12'(4 * index), 32'h0);
  endtask

  // every input is driven at random, and the random drive stops as the resets assert at a random phase
  task automatic reset_from_random(bit mc, bit fab);
    random_inputs = 1;
    checks_on = 0;
    checks_enabled = 0;
    #(60.0 + $urandom_range(2499) * 0.001);
    if (mc) begin
      checks_on = 1;
      mc_reset_seen = 1;
      mc_rst_n = 0;
    end
    if (fab) begin
      checks_enabled = 1;
      fab_rst_n = 0;
    end
    random_inputs = 0;
    #10.0;
    mc_rst_n = 1;
    fab_rst_n = 1;
  endtask

  // reset steps a third of a clk_fab cycle apart, so that every clk_mc cycle of a crossing gets one
  function automatic int step_edges(int step);
    return step / 3;
  endfunction

  function automatic real step_phase(int step);
    return 0.1 + 0.8 * (step % 3);
  endfunction

  // on an idle engine the change of source lies about 8 to 23 ns after the first clk_fab edge of a RATE
  // write made while paused, and about 9 ns later after a drain. The resets are placed over that window
  // one clk_mc_hi cycle apart.
  localparam int SOURCE_STEPS = 14;

  task automatic rate_write_with_reset(bit to_lo, bit mc, bit drained, int step);
    bit [31:0] value;
    int        resp;
    fork
      u_ahb.transfer(1, REG_RATE, 3'd2, 32'(to_lo), value, resp);
      begin
        @(posedge clk_fab);
        #((drained ? 17.0 : 8.0) + step * period_hi);
        if (mc)
          mc_rst_n = 0;
        else
          fab_rst_n = 0;
        #10.0;
        mc_rst_n = 1;
        fab_rst_n = 1;
      end
    join
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int        resp;
    int        length;
    real       bound;
    realtime   released;
    bit        source_lo;
    bit        paused;

    // mc_rst_n alone at its minimum length from the random start, with a host read in the first cycle after it
    rse_ref::send_read(line_addr(1, fresh_group()));
    reset_from_random(1, 0);
    mc_cycles(40);

    // fab_rst_n alone at its minimum length, the AHB side still in its random start
    @(posedge clk_fab);
    #0.1;
    checks_enabled = 1;
    fab_rst_n = 0;
    #10.0;
    fab_rst_n = 1;
    first_access_after_reset(0);
    check_reset_values();
    reset_pulse(0, 1, 10.0);
    first_write_after_reset(0, 32'(meta_base));
    reg_expect(REG_CTRL, 32'h0);
    setup();

    pool.delete();
    add_word('h7000, 12);
    add_word('h7100, 12);
    traffic_read_pct = 55;
    traffic_run = 1;
    fork
      background_traffic();
    join_none
    mc_cycles(700);

    // mc_rst_n alone, at its minimum length, in mid-traffic
    #($urandom_range(999) * 0.001);
    reset_pulse(1, 0, 10.0);
    first_access_after_reset(1);
    setup();
    mc_cycles(600);

    // fab_rst_n alone in mid-traffic, with a register read in flight
    fork
      u_ahb.transfer(0, REG_CNT_READ, 3'd2, 0, value, resp);
      begin
        repeat (3) @(posedge clk_fab);
        reset_pulse(0, 1, 10.0);
      end
    join
    first_access_after_reset(0);
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    reg_expect(REG_META_BASE, 32'(meta_base) & 32'h0ff0_0000);
    mc_cycles(600);

    // mc_rst_n alone while in the low bin, with a register write in the first cycle after it
    rate_switch(1, bound);
    mc_cycles(600);
    reset_pulse(1, 0, 10.0);
    first_write_after_reset(1, 32'(meta_base));
    setup();
    reg_expect(REG_STATUS, 32'h1, 32'h1f);
    reg_expect(REG_RATE, 32'h0);
    mc_cycles(600);

    // register accesses while the clk_mc domain is in reset
    @(posedge clk_fab);
    #0.1;
    mc_rst_n = 0;
    u_ahb.transfer(0, REG_ID, 3'd2, 0, value, resp);
    if (resp != 1)
      fail($sformatf("ID read during mc_rst_n ended with response %0d", resp));
    u_ahb.transfer(1, REG_CTRL, 3'd2, 1, value, resp);
    if (resp != 1)
      fail($sformatf("CTRL write during mc_rst_n ended with response %0d", resp));
    #20;
    mc_rst_n = 1;
    setup();
    mc_cycles(600);

    // both resets together at their minimum length
    reset_pulse(1, 1, 10.0);
    first_access_after_reset(1);
    setup();
    mc_cycles(600);

    // both resets together at their minimum length from a random start, reached in mid-traffic
    reset_from_random(1, 1);
    first_access_after_reset(1);
    check_reset_values();
    setup();
    mc_cycles(600);
    traffic_run = 0;
    drain_host();
    wait_quiet();

    // fab_rst_n in each cycle of a register write: the write lands whole or not at all
    reg_write(REG_CTRL, 32'h0);
    host_ready_forbidden = 1;
    old_value = 32'h0550_0000;
    reg_write(REG_META_BASE, old_value);
    u_ahb.transfer(1, REG_META_BASE, 3'd2, 32'h0aa0_0000, value, resp);
    length = u_ahb.last_wait + 3;
    old_value = 32'h0aa0_0000;
    $display("a register write takes %0d cycles of clk_fab", length);
    for (int step = 3; step < 3 * (length + 2); step++) begin
      new_value = {4'h0, ~old_value[27:20], 20'h0};
      fork
        u_ahb.transfer(1, REG_META_BASE, 3'd2, new_value, value, resp);
        begin
          repeat (step_edges(step)) @(posedge clk_fab);
          #(step_phase(step));
          fab_rst_n = 0;
          #10.0;
          fab_rst_n = 1;
        end
      join
      u_ahb.transfer(0, REG_META_BASE, 3'd2, 0, value, resp, 1);
      if (resp != 0)
        fail($sformatf("META_BASE read after fab_rst_n at %0.1f ns into cycle %0d of a write: response %0d",
                       step_phase(step), step_edges(step), resp));
      if (value != old_value && value != new_value)
        fail($sformatf("fab_rst_n at %0.1f ns into cycle %0d of a write: META_BASE reads 0x%08h, neither 0x%08h nor 0x%08h",
                       step_phase(step), step_edges(step), value, old_value, new_value));
      if (step_edges(step) >= 4 && value != new_value)
        fail($sformatf("fab_rst_n at %0.1f ns into cycle %0d of a write that had begun to cross: META_BASE keeps 0x%08h",
                       step_phase(step), step_edges(step), value));
      old_value = value;
      mc_cycles(20);
      reg_expect(REG_META_BASE, old_value);
    end

    // fab_rst_n in each cycle of a register read: the next access returns its own data, not the abandoned read's
    for (int step = 3; step < 3 * (length + 2); step++) begin
      fork
        u_ahb.transfer(0, REG_META_BASE, 3'd2, 0, value, resp);
        begin
          repeat (step_edges(step)) @(posedge clk_fab);
          #(step_phase(step));
          fab_rst_n = 0;
          #10.0;
          fab_rst_n = 1;
        end
      join
      u_ahb.transfer(0, REG_ID, 3'd2, 0, value, resp, 1);
      if (resp != 0 || value != ID_VALUE)
        fail($sformatf("ID read after fab_rst_n at %0.1f ns into cycle %0d of a META_BASE read: 0x%08h, response %0d",
                       step_phase(step), step_edges(step), value, resp));
    end
    reg_expect(REG_META_BASE, old_value);

    // mc_rst_n in each cycle of a register write: nothing survives it
    for (int step = 3; step < 3 * (length + 2); step++) begin
      fork
        u_ahb.transfer(1, REG_META_BASE, 3'd2, 32'h0660_0000, value, resp);
        begin
          repeat (step_edges(step)) @(posedge clk_fab);
          #(step_phase(step));
          mc_rst_n = 0;
          #10.0;
          mc_rst_n = 1;
          released = $realtime;
        end
      join
      if (step % 3 == 0 && step_edges(step) <= 2 + (length - 3) / 2 && resp != 1)
        fail($sformatf("register write with mc_rst_n in cycle %0d of %0d ended with response %0d", step_edges(step), length, resp));
      if ($realtime < released + 15.0)
        #(released + 15.0 - $realtime);
      u_ahb.read(REG_META_BASE, value);
      if (value != 32'h0)
        fail($sformatf("mc_rst_n at %0.1f ns into cycle %0d of a write ending with response %0d: META_BASE reads 0x%08h",
                       step_phase(step), step_edges(step), resp, value));
    end

    // mc_rst_n in each cycle of the clock mux's change of source: the block restarts on clk_mc_hi
    for (int step = 0; step < 2 * SOURCE_STEPS; step++) begin
      bit to_lo;
      to_lo = step < SOURCE_STEPS;
      wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
      if (!to_lo) begin
        reg_write(REG_RATE, 32'h1);
        wait_status(ST_SOURCE_LO, 1, 20, "SOURCE_LO before the switch back");
      end
      rate_write_with_reset(to_lo, 1, to_lo, step % SOURCE_STEPS);
      #15.0;
      reg_expect(REG_RATE, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'h1e);
    end

    // fab_rst_n in each cycle of the change of source, both ways: a RATE write that has crossed still switches
    wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
    source_lo = 0;
    paused = 0;
    for (int step = 0; step < 2 * SOURCE_STEPS; step++) begin
      rate_write_with_reset(!source_lo, 0, !paused, step / 2);
      first_access_after_reset(0);
      u_ahb.read(REG_RATE, value);
      if (value[0] != source_lo) begin
        source_lo = value[0];
        paused = 1;
        wait_status(ST_SOURCE_LO, source_lo, 20, "SOURCE_LO after fab_rst_n in a switch");
      end
      reg_expect(REG_STATUS, (32'(source_lo) << ST_SOURCE_LO) | (32'(paused) << ST_PAUSED) | 32'h21, 32'h3f);
    end
    reg_write(REG_RESUME, 32'h1);
    reg_expect(REG_STATUS, (32'(source_lo) << ST_SOURCE_LO) | 32'h21, 32'h3f);
    if (source_lo) begin
      reg_write(REG_RATE, 32'h0);
      wait_status(ST_SOURCE_LO, 0, 20, "SOURCE_LO after the switch back");
      reg_write(REG_RESUME, 32'h1);
    end
    setup();

    // traffic again after all of it
    pool.delete();
    add_word('h7000, 12);
    add_word('h7200, 12);
    random_traffic(500);
    final_checks();
  endtask

  task automatic illegal_access(bit write, bit [11:0] addr, bit [2:0] size);
    bit [31:0] value;
    int        resp;
    u_ahb.transfer(write, addr, size, 32'hffff_ffff, value, resp);
    if (resp != 1)
      fail($sformatf("%s of 0x%03h with hsize %0d ended with response %0d, not ERROR",
                     write ? "write" : "read", addr, size, resp));
  endtask

  task automatic read_counters(output bit [31:0] values [COUNTERS]);
    for (int index = 0; index < COUNTERS; index++)
      reg_read(REG_CNT_READ + 12'(4 * index), values[index]);
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [11:0] unmapped [$];
    bit [11:0] writable [$];
    int        resp;
    real       bound;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0, 32'h1);
    reg_expect(REG_META_BASE, 32'h0);
    reg_expect(REG_RATE, 32'h0, 32'h1);
    reg_expect(REG_RESUME, 32'h0);
    wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
    reg_expect(REG_STATUS, 32'h21, 32'h3f);
    for (int index = 0; index < COUNTERS; index++)
      reg_expect(REG_CNT_READ + 12'(4 * index), 32'h0);

    // read-only registers and unmapped offsets
    u_ahb.transfer(1, REG_ID, 3'd2, 32'h0, value, resp);
    reg_expect(REG_ID, ID_VALUE);
    u_ahb.transfer(1, REG_STATUS, 3'd2, 32'hffff_ffff, value, resp);
    reg_expect(REG_STATUS, 32'h21, 32'h3f);
    unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hffff_ffff);
      reg_expect(unmapped[index], 32'h0);
    end
    reg_expect(REG_CTRL, 32'h0, 32'h1);
    reg_expect(REG_META_BASE, 32'h0);
    reg_expect(REG_RATE, 32'h0, 32'h1);

    // META_BASE keeps only bits 27:20
    reg_write(REG_META_BASE, 32'hffff_ffff);
    reg_expect(REG_META_BASE, 32'h0ff0_0000);
    reg_write(REG_META_BASE, 32'h0);
    reg_expect(REG_META_BASE, 32'h0);

    // only aligned word accesses are legal
    writable = '{REG_CTRL, REG_META_BASE, REG_RATE, REG_RESUME, REG_CNT_READ, REG_CNT_TRACKER_FULL, REG_ID, 12'h018};
    foreach (writable[index]) begin
      illegal_access(1, writable[index], 3'd0);
      illegal_access(1, writable[index], 3'd1);
      illegal_access(1, writable[index], 3'd3);
      illegal_access(1, writable[index] + 12'd1, 3'd0);
      illegal_access(1, writable[index] + 12'd2, 3'd1);
      illegal_access(1, writable[index] + 12'd2, 3'd2);
      illegal_access(0, writable[index], 3'd1);
      illegal_access(0, writable[index] + 12'd3, 3'd2);
    end
    reg_expect(REG_CTRL, 32'h0, 32'h1);
    reg_expect(REG_META_BASE, 32'h0);
    reg_expect(REG_RATE, 32'h0, 32'h1);
    reg_expect(REG_STATUS, 32'h21, 32'h3f);

    // counters under traffic with errors
    setup();
    reg_expect(REG_STATUS, 32'h21, 32'h3f);
    pool.delete();
    add_word('h7800, 8);
    add_word('h7900, 8);
    traffic_read_pct = 50;
    traffic_bad_pct = 10;
    random_traffic(300);
    traffic_bad_pct = 0;
    final_checks();

    // META_BASE is frozen while ENABLE is set
    reg_write(REG_META_BASE, 32'h0aa0_0000);
    reg_expect(REG_META_BASE, 32'(meta_base) & 32'h0ff0_0000);

    // ENABLE cleared holds requests back
    reg_write(REG_CTRL, 32'h0);
    host_ready_forbidden = 1;
    reg_expect(REG_CTRL, 32'h0, 32'h1);
    rse_ref::send_read(line_addr(0, pool[0]));
    rse_ref::send_write(line_addr(1, pool[1]), rse_ref::random_line(), rse_ref::random_mask());
    mc_cycles(100);
    if (rse_ref::inflight_count() != 0)
      fail("requests were accepted with ENABLE cleared");
    host_ready_forbidden = 0;
    reg_write(REG_CTRL, 32'h1);
    drain_host();

    // writing the current bin, and RESUME without a pause, change nothing
    reg_write(REG_RATE, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h1f);
    reg_write(REG_RESUME, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h1f);
    reg_expect(REG_RESUME, 32'h0);
    random_traffic(60);
    drain_host();

    // a switch there and back with the status bits
    rate_switch(1, bound);
    random_traffic(60);
    drain_host();
    reg_write(REG_RATE, 32'h1);
    reg_expect(REG_STATUS, 32'h3, 32'h1f);
    rate_switch(0, bound);
    random_traffic(60);
    wait_quiet();

    // each counter clears alone on a write
    check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      read_counters(earlier);
      reg_write(REG_CNT_READ + 12'(4 * index), 32'h1234_5678);
      read_counters(later);
      for (int other = 0; other < COUNTERS; other++)
        if (other == index && later[other] != 0)
          fail($sformatf("counter at 0x%03h reads %0d after its write", REG_CNT_READ + 12'(4 * index), later[other]));
        else if (other != index && later[other] != earlier[other])
          fail($sformatf("counter at 0x%03h changed from %0d to %0d when another was cleared",
                         REG_CNT_READ + 12'(4 * other), earlier[other], later[other]));
    end
    rse_ref::clear_counts();
    rse_ref::tracker_restart(0);
    random_traffic(200);
    final_checks();
    tracker_cases();
  endtask

  task automatic test_random();
    int words [$];
    int word_count;

    // a metadata region and set of groups of this seed's own
    meta_base = longint'($urandom_range(255, 8)) << 20;
    word_count = $urandom_range(8, 3);
    for (int index = 0; index < word_count; index++) begin
      int word;
      if (index > 0 && $urandom_range(1))
        word = words[$urandom_range(index - 1)] + 256 * $urandom_range(3, 1);
      else
        word = $urandom_range('hffff, 'h100);
      words.push_back(word);
    end
    pool.delete();
    foreach (words[index])
      for (int count = $urandom_range(8, 2); count > 0; count--) begin
        longint unsigned group;
        group = longint'(words[index]) * 32 + longint'($urandom_range(31));
        if ($urandom_range(3) == 0 && !touched.exists(group))
          rse_ref::preload_tag(group, $urandom_range(3));
        pool.push_back(group);
      end
    $display("metadata base 0x%0h, %0d groups in %0d words", meta_base, pool.size(), word_count);
    setup();

    rse_ref::set_tier(FAST, $urandom_range(30, 2), $urandom_range(40), $urandom_range(100, 40), $urandom_range(100, 40));
    rse_ref::set_tier(SLOW, $urandom_range(60, 4), $urandom_range(80), $urandom_range(100, 30), $urandom_range(100, 40));
    host_rsp_ready_pct = $urandom_range(100, 40);
    host_gap_pct = $urandom_range(30);
    host_beat_gap_pct = $urandom_range(20);
    traffic_read_pct = $urandom_range(80, 30);
    traffic_bad_pct = $urandom_range(3);
    random_traffic(3000, $urandom_range(12, 2));
    traffic_bad_pct = 0;
    drain_host();
    host_rsp_ready_pct = 100;
    default_tiers();
    final_checks();
  endtask

  // tracker entries, counted as the distinct tier tags of host reads held at the fast tier
  task automatic count_tracker_entries(longint unsigned base, output int entries);
    bit seen [128];
    rse_ref::set_tier(FAST, 400, 0, 100, 100);
    cmd_log.delete();
    cmd_log_enable = 1;
    for (int index = 0; index < 64; index++)
      rse_ref::send_read(line_addr(0, base + longint'(index)));
    drain_host();
    cmd_log_enable = 0;
    default_tiers();
    entries = 0;
    foreach (cmd_log[index])
      if (cmd_log[index].tier == FAST && !cmd_log[index].tag[7] && !seen[cmd_log[index].tag]) begin
        seen[cmd_log[index].tag] = 1;
        entries++;
      end
    cmd_log.delete();
    $display("tracker entries seen in tier tags: %0d", entries);
    if (entries < 2)
      fail($sformatf("only %0d tracker entries seen in tier tags", entries));
  endtask

  // a read of line B of slot 3 waits in the given tracker entry, with the entries below it held by fast hits
  // and slots 0 to 2 by swaps whose fast reads are held back. Its answer then waits for room in the held
  // response queue after the slot has written out, and a new swap and a merged write must not take slot 3 meanwhile.
  task automatic held_answer_in_entry(int entry, int entries, longint unsigned filler_base);
    longint unsigned base;
    longint unsigned group;
    int              hold_line_b;
    int              previous;
    int              waited;

    base = fresh_group();
    warm(base + 31);
    group = base + 3;
    previous = responses_of(FAST, group);

    // line B comes back once the fast hits below the read have been answered
    hold_line_b = 4 * entries + 200;
    for (int slot = 0; slot < 3; slot++) begin
      rse_ref::inject(FAST, 0, base + longint'(slot), CLASS_OWN, hold_line_b + 300, 0);
      rse_ref::send_read(line_addr(1, base + longint'(slot)));
    end
    rse_ref::inject(FAST, 0, group, CLASS_OWN, hold_line_b, 0);
    rse_ref::send_read(line_addr(1, group));
    drain_host();

    rse_ref::set_tier(FAST, 2 * entries + 40, 0, 100, 100);
    for (int index = 0; index < entry; index++)
      rse_ref::send_read(line_addr(0, filler_base + longint'(index)));
    rse_ref::send_read(line_addr(0, group));
    waited = 0;
    while ((host_queue.size() > 0 || host_active || rse_ref::inflight_count() > 1) && waited < 2000) begin
      @(posedge bench_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("held answer in entry %0d: the fast hits below it are still in flight", entry));
    default_tiers();

    // the two beats of one fast read leave the held response queue without room for a buffer answer,
    // and a third beat would stop the fast channel behind it
    host_rsp_ready_pct = 0;
    rse_ref::send_read(line_addr(0, filler_base + 63));
    mc_cycles(40);
    if (responses_of(FAST, group) != previous)
      fail($sformatf("held answer in entry %0d: line B of group 0x%0h came back before the host held its responses", entry, group));

    wait_tier_response(FAST, group, previous);
    mc_cycles(150);
    rse_ref::send_read(line_addr(1, base + 4));
    rse_ref::send_write(line_addr(0, base + 4), rse_ref::random_line(), rse_ref::random_mask());
    mc_cycles(60);
    host_rsp_ready_pct = 100;
    drain_host();
    wait_quiet();
  endtask

  // the model's counterexamples and the cases that reach the last tracker entry and swap slot
  task automatic test_hazards();
    longint unsigned group;
    longint unsigned filler_base;
    longint unsigned hazard_base;
    line_t           data;
    bit [31:0]       value;
    real             bound;
    int              entries;

    setup();

    // R1: swaps in two groups of one tag word, two cycles apart
    group = fresh_group();
    warm(group + 8);
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_read(line_addr(1, group + 1));
    drain_host();
    wait_quiet();
    for (int index = 0; index < 2; index++)
      if (rse_ref::stored_tag(group + index) != 1)
        fail($sformatf("tag of group 0x%0h is %0d in memory after its swap, not 1", group + index, rse_ref::stored_tag(group + index)));
    for (int index = 0; index < 2; index++) begin
      rse_ref::send_read(line_addr(0, group + index));
      rse_ref::send_read(line_addr(1, group + index));
    end
    drain_host();

    // case 1: a request in the cycle in which the swap before it starts
    for (int second_write = 1; second_write >= 0; second_write--) begin
      group = fresh_group();
      warm(group);
      rse_ref::send_read(line_addr(1, group));
      if (second_write)
        rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask());
      else
        rse_ref::send_read(line_addr(1, group));
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_read(line_addr(0, group));
      drain_host();
    end

    // R3 and R4: read, write and read of a line whose slow read is held back
    for (int second_read = 0; second_read < 2; second_read++) begin
      group = fresh_group();
      warm(group);
      rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 150, 0);
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask());
      if (second_read)
        rse_ref::send_read(line_addr(1, group));
      drain_host();
      wait_quiet();
      read_all_members(group);
      drain_host();
    end

    // case 2: a write merged into line B, whose read then fails
    group = fresh_group();
    warm(group);
    rse_ref::inject(FAST, 0, group, CLASS_OWN, 60, 1);
    rse_ref::send(0, line_addr(1, group), '0, '0, RULE_NEVER, WRITE_DONE);
    rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
    rse_ref::send(0, line_addr(0, group), '0, '0, RULE_EITHER, WRITE_DONE);
    drain_host();
    wait_quiet();
    mc_cycles(80);
    read_all_members(group);
    drain_host();

    // case 3 and M1: reads and writes of line B while the fast swap read is held back
    for (int writes = 1; writes <= 2; writes++) begin
      group = fresh_group();
      warm(group);
      rse_ref::inject(FAST, 0, group, CLASS_OWN, 150, 0);
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_read(line_addr(0, group));
      for (int index = 0; index < writes; index++)
        rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(0, group));
      drain_host();
      wait_quiet();
      read_all_members(group);
      drain_host();
    end

    // M2: a deferred swap whose word is evicted, then a drain
    group = fresh_group();
    warm(group);
    rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 100, 0);
    rse_ref::send_read(line_addr(1, group));
    rse_ref::send_read(line_addr(1, group));
    for (int way = 1; way <= 5; way++)
      rse_ref::send_read(line_addr(0, group + longint'(way) * 256 * 32));
    drain_host();
    rate_switch(1, bound);
    drain_host();
    rate_switch(0, bound);
    wait_quiet();
    read_all_members(group);
    drain_host();

    // case 2 in every swap slot at once
    hazard_base = longint'('h8005) * 32;
    warm(hazard_base + 31);
    wait_quiet();
    for (int slot = 0; slot < 16; slot++) begin
      group = hazard_base + longint'(slot);
      rse_ref::inject(FAST, 0, group, CLASS_OWN, 200, 1);
      rse_ref::send(0, line_addr(1, group), '0, '0, RULE_NEVER, WRITE_DONE);
      rse_ref::send(1, line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask(), RULE_NEVER, WRITE_DONE);
    end
    drain_host();
    wait_quiet();
    mc_cycles(80);
    for (int slot = 0; slot < 16; slot++)
      read_all_members(hazard_base + longint'(slot));
    drain_host();

    // case 3 with the waiting read of line B in each tracker entry, the entries below it held by slow hits
    filler_base = longint'('h8000) * 32;
    hazard_base = longint'('h8001) * 32;
    warm(filler_base);
    warm(hazard_base);
    wait_quiet();
    for (int entry = 1; entry < 24; entry++) begin
      group = hazard_base + longint'(entry);
      rse_ref::set_tier(FAST, 300, 0, 100, 100);
      rse_ref::inject(FAST, 0, group, CLASS_OWN, 500, 0);
      for (int index = 0; index < entry - 1; index++)
        rse_ref::send_read(line_addr(0, filler_base + longint'(index)));
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_read(line_addr(0, group));
      rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      drain_host();
      default_tiers();
    end
    wait_quiet();

    // tag write-through held back in every swap slot, then one more swapping read
    hazard_base = longint'('h8002) * 32;
    warm(hazard_base + 31);
    wait_quiet();
    for (int slot = 0; slot < 16; slot++)
      rse_ref::inject(FAST, 1, meta_line_of(hazard_base), CLASS_OWN, 400, 0);
    for (int slot = 0; slot < 16; slot++)
      rse_ref::send_read(line_addr(1, hazard_base + longint'(slot)));
    mc_cycles(200);
    rse_ref::send_read(line_addr(1, hazard_base + 16));
    rse_ref::send_read(line_addr(2, hazard_base + 17));
    drain_host();
    wait_quiet();
    for (int index = 0; index < 18; index++)
      read_all_members(hazard_base + longint'(index));
    drain_host();
    wait_quiet();

    // every swap slot kept by a read of line B whose response the host holds back, then one more swapping read
    hazard_base = longint'('h8003) * 32;
    warm(hazard_base + 31);
    wait_quiet();
    for (int slot = 0; slot < 16; slot++) begin
      group = hazard_base + longint'(slot);
      rse_ref::inject(FAST, 0, group, CLASS_OWN, 250, 0);
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_read(line_addr(0, group));
    end
    mc_cycles(150);
    host_rsp_ready_pct = 0;
    for (int index = 0; index < 2; index++)
      rse_ref::send_read(line_addr(0, hazard_base + 20 + longint'(index)));
    mc_cycles(400);
    rse_ref::send_read(line_addr(1, hazard_base + 16));
    mc_cycles(150);
    host_rsp_ready_pct = 100;
    drain_host();
    wait_quiet();
    for (int index = 0; index < 17; index++)
      read_all_members(hazard_base + longint'(index));
    drain_host();

    // requests of a group at each offset from its swap's tag change
    hazard_base = longint'('h8004) * 32;
    warm(hazard_base + 31);
    wait_quiet();
    for (int offset = 0; offset < 16; offset++) begin
      group = hazard_base + longint'(offset);
      rse_ref::inject(SLOW, 0, slow_slot(1, group), CLASS_OWN, 30, 0);
      rse_ref::send_read(line_addr(1, group));
      mc_cycles(24 + offset);
      if (offset % 2)
        rse_ref::send_write(line_addr(0, group), rse_ref::random_line(), rse_ref::random_mask());
      else
        rse_ref::send_read(line_addr(0, group));
      rse_ref::send_read(line_addr(1, group));
      rse_ref::send_write(line_addr(1, group), rse_ref::random_line(), rse_ref::random_mask());
      rse_ref::send_read(line_addr(0, group));
      drain_host();
    end
    wait_quiet();

    // an answer from slot 3 held in each tracker entry in turn
    hazard_base = fresh_group();
    void'(fresh_group());
    warm(hazard_base);
    warm(hazard_base + 32);
    wait_quiet();
    count_tracker_entries(hazard_base, entries);
    for (int entry = 0; entry < entries; entry++)
      held_answer_in_entry(entry, entries, hazard_base);

    // a rate switch waits for a response that the host holds back
    host_rsp_ready_pct = 0;
    rse_ref::send_read(line_addr(0, filler_base));
    mc_cycles(100);
    reg_write(REG_RATE, 32'h1);
    host_ready_forbidden = 1;
    mc_cycles(100);
    reg_expect(REG_STATUS, 32'h5, 32'h3f);
    host_rsp_ready_pct = 100;
    wait_paused(1, bound);
    mc_cycles(8);
    select_bin(1);
    resume(1);
    drain_host();
    rate_switch(0, bound);
    final_checks();
    check_injections_used();

    // test mode with clk_fab stopped high: the AHB side runs on scan_clk
    reg_write(REG_CTRL, 32'h0);
    host_ready_forbidden = 1;
    reg_expect(REG_STATUS, 32'h20, 32'h3e);
    @(posedge clk_fab);
    #0.1;
    fab_stopped = 1;
    @(negedge scan_clk);
    test_mode = 1;
    repeat (4) @(posedge scan_clk);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_META_BASE, 32'h0330_0000);
    reg_expect(REG_META_BASE, 32'h0330_0000);
    reg_expect(REG_ID, ID_VALUE);
    @(negedge scan_clk);
    test_mode = 0;
    fab_stopped = 0;

    // back to operation through both resets
    reset_pulse(1, 1, 20.0);
    setup();
    pool.delete();
    add_word('h8000, 8);
    add_word('h8004, 8);
    random_traffic(200);
    final_checks();
  endtask

  // reads of fast lines held at the tier: 24 take the tracker's entries and two wait in the request queue
  task automatic hold_tracker(longint unsigned base, int latency);
    int waited;
    rse_ref::set_tier(FAST, latency, 0, 100, 100);
    for (int index = 0; index < TRACKER_DEPTH + REQUEST_QUEUE; index++)
      rse_ref::send_read(line_addr(0, base + longint'(index)));
    waited = 0;
    while (rse_ref::inflight_count() < TRACKER_DEPTH + REQUEST_QUEUE && waited < 300) begin
      @(posedge bench_clk);
      waited++;
    end
    if (waited >= 300)
      fail($sformatf("only %0d of %0d reads accepted with the tracker full", rse_ref::inflight_count(),
                     TRACKER_DEPTH + REQUEST_QUEUE));
    mc_cycles(10);
  endtask

  task automatic release_tracker();
    default_tiers();
    drain_host();
    wait_quiet();
    check_counters();
  endtask

  // a full tracker held, clears while it counts, rate switches with requests waiting at the drain,
  // and an access in the first cycle after each reset
  task automatic tracker_cases();
    longint unsigned base;
    bit [31:0]       first;
    bit [31:0]       second;
    bit [31:0]       value;
    longint          first_at;
    longint          second_at;
    longint          write_at;
    longint          end_at;
    longint          span;
    int              resp;
    real             bound;

    base = fresh_group();
    warm(base + 31);
    wait_quiet();
    check_counters();

    // a full tracker held: two reads differ by the clk_mc cycles between their address phases, one either way
    hold_tracker(base, 1500);
    for (int pair = 0; pair < 6; pair++) begin
      tracker_read("while the tracker is full", first, first_at);
      mc_cycles($urandom_range(40, 1));
      tracker_read("while the tracker is full", second, second_at);
      span = second_at - first_at;
      $display("tracker full: reads %0d cycles apart differ by %0d", span, second - first);
      if (longint'(second - first) < span - 1 || longint'(second - first) > span + 1)
        fail($sformatf("CNT_TRACKER_FULL grew by %0d between reads %0d cycles apart with the tracker full",
                       second - first, span));
    end

    // a write clears it while it counts. A write is taken no earlier than two cycles after its address phase
    // and before its transfer ends, and the cycle in which it is taken does not count.
    for (int trial = 0; trial < 6; trial++) begin
      u_ahb.transfer(1, REG_CNT_TRACKER_FULL, 3'd2, 32'hffff_ffff, value, resp);
      write_at = u_ahb.address_cycle;
      end_at = u_ahb.end_cycle;
      if (resp != 0)
        fail($sformatf("CNT_TRACKER_FULL write ended with response %0d", resp));
      rse_ref::tracker_cleared(write_at, end_at);
      mc_cycles($urandom_range(30));
      tracker_read("after a clear", value, second_at);
      span = second_at - write_at;
      $display("tracker full: a read %0d cycles after a clear returns %0d", span, value);
      if (longint'(value) < second_at + 2 - end_at || longint'(value) > span + 1)
        fail($sformatf("CNT_TRACKER_FULL reads %0d with the tracker full, %0d cycles after a clear whose transfer took %0d",
                       value, span, end_at - write_at));
    end

    // fab_rst_n alone leaves it counting: the first access after it covers every cycle before and during it
    tracker_read("before fab_rst_n", first, first_at);
    reset_pulse(0, 1, 10.0);
    tracker_read("in the first cycle after fab_rst_n", second, second_at, 1);
    span = second_at - first_at;
    $display("tracker full: fab_rst_n between reads %0d cycles apart, which differ by %0d", span, second - first);
    if (longint'(second - first) < span - 1 || longint'(second - first) > span + 1)
      fail($sformatf("CNT_TRACKER_FULL grew by %0d across fab_rst_n, between reads %0d cycles apart", second - first, span));
    release_tracker();

    // a rate switch each way with requests waiting as the drain begins: they count until they get entries,
    // and nothing counts after the drain
    for (int to_lo = 1; to_lo >= 0; to_lo--) begin
      hold_tracker(base, 300);
      tracker_read("before a rate switch", first, first_at);
      reg_write(REG_RATE, 32'(to_lo));
      host_ready_forbidden = 1;
      reg_expect(REG_STATUS, 32'h4, 32'h3c);
      wait_paused(to_lo, bound);
      tracker_read("while paused", value, second_at);
      mc_cycles(8);
      select_bin(to_lo);
      resume(to_lo);
      tracker_read("after RESUME", second, second_at);
      $display("tracker full: %0d before the switch to %s, %0d while paused, %0d after RESUME",
               first, to_lo ? "lo" : "hi", value, second);
      if (second != value)
        fail($sformatf("CNT_TRACKER_FULL reads %0d after RESUME and %0d while paused", second, value));
      release_tracker();
    end

    // mc_rst_n alone while it counts: the first access after it ends with ERROR or reads 0
    hold_tracker(base, 1500);
    tracker_read("before mc_rst_n", first, first_at);
    reset_pulse(1, 0, 10.0);
    u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp, 1);
    $display("tracker full: the access in the first cycle after mc_rst_n ends with response %0d", resp);
    for (int attempt = 0; resp == 1 && attempt < 20; attempt++) begin
      if (!error_expected_now()) begin
        fail($sformatf("CNT_TRACKER_FULL read ended with ERROR %0.1f ns after mc_rst_n was released",
                       $realtime - mc_released_at));
        break;
      end
      u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp);
    end
    if (resp != 0)
      fail($sformatf("CNT_TRACKER_FULL reads end with response %0d after mc_rst_n", resp));
    else if (value != 0)
      fail($sformatf("CNT_TRACKER_FULL reads %0d in the first access after mc_rst_n that does not end with ERROR (%0d before)",
                     value, first));
    default_tiers();
    setup();

    // traffic with swaps afterwards
    pool.delete();
    for (int index = 0; index < 32; index++)
      pool.push_back(base + longint'(index));
    traffic_read_pct = 60;
    random_traffic(300, 12);
    final_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "rate": test_rate();
      "resets": test_resets();
      "regs": test_regs();
      "random": test_random();
      "hazards": test_hazards();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  // run
  initial begin
    void'($value$plusargs("period_ns=%f", period_hi));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    default_tiers();
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    $display("error: watchdog ended the run after %0d ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    #0.5;
    $display("run %s, seed %0d, clk_mc_hi period %0.3f ns", test_name, seed, period_hi);

    // the resets run applies its own first resets to a random start
    if (test_name != "resets") begin
      mc_rst_n = 0;
      fab_rst_n = 0;
      mc_reset_seen = 1;
      #0.01;
      checks_on = 1;
      checks_enabled = 1;
      #19.99;
      mc_rst_n = 1;
      fab_rst_n = 1;
    end
    run_test();
    if (error_count == 0) begin
      $display("run %s ended at %0.1f ns after %0d cycles of clk_mc", test_name, $realtime, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
