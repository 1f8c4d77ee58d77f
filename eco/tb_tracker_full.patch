diff -ru a/tb/offing_rse_tb.sv b/tb/offing_rse_tb.sv
--- a/tb/offing_rse_tb.sv	2026-12-24 20:06:39.610943384 +0000
+++ b/tb/offing_rse_tb.sv	2026-12-24 20:06:39.614143845 +0000
@@ -15,6 +15,8 @@
   localparam bit [11:0] REG_CNT_MISS = 12'h02c;
   localparam bit [11:0] REG_CNT_SWAP = 12'h030;
   localparam bit [11:0] REG_CNT_ERROR = 12'h034;
+  localparam bit [11:0] REG_CNT_TRACKER_FULL = 12'h038;
+  localparam int COUNTERS = 7;
 
   localparam bit [31:0] ID_VALUE = 32'h5253_4501;
 
@@ -393,6 +395,20 @@
     end
   end
 
+  // tracker-full model: mc_rst_n clears the counter, and the model steps after the agents
+  always @(negedge mc_rst_n)
+    rse_ref::tracker_restart(0);
+
+  always @(posedge bench_clk) begin
+    #0.2;
+    rse_ref::tracker_sample((fast_rsp_valid === 1'b1 && fast_rsp_ready === 1'b1) ||
+                            (slow_rsp_valid === 1'b1 && slow_rsp_ready === 1'b1),
+                            (fast_cmd_valid === 1'b1 && fast_cmd_ready === 1'b1 && fast_cmd_tag[7] === 1'b1 &&
+                             !in_meta(longint'(fast_cmd_addr))) ||
+                            (slow_cmd_valid === 1'b1 && slow_cmd_ready === 1'b1 && slow_cmd_tag[7] === 1'b1),
+                            (u_host.active_valid && u_host.active_beat) ? int'(u_host.active.tag) : -1);
+  end
+
   // helpers
   int     next_word = 'h2000;
   longint watchdog_ns = 100000;
@@ -486,6 +502,29 @@
                    value, u_fast.idle(), u_slow.idle()));
   endtask
 
+  // at rest nothing counts, so the value read closes the model's context and opens the next. Without a swap
+  // and with at most 23 requests outstanding the bounds are both 0.
+  task automatic check_tracker_full(bit [31:0] value);
+    if (!tracker_known)
+      return;
+    rse_ref::tracker_check(value, cycle, cycle, "at rest");
+    $display("tracker full: counter grew by %0d from cycle %0d, ports allow %0d to %0d, at most %0d requests in flight, %s",
+             value - tracker_value, tracker_from, tracker_low, tracker_high, tracker_peak,
+             tracker_swap >= 0 ? "swaps seen" : "no swap");
+    rse_ref::tracker_restart(value);
+  endtask
+
+  // the register file takes a read two or three cycles after its address phase
+  task automatic tracker_read(string what, output bit [31:0] value, output longint taken, input bit immediate = 0);
+    int resp;
+    u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp, immediate);
+    taken = u_ahb.address_cycle;
+    if (resp != 0)
+      fail($sformatf("CNT_TRACKER_FULL read %s ended with response %0d", what, resp));
+    else
+      rse_ref::tracker_check(value, taken + 2, taken + 3, what);
+  endtask
+
   task automatic check_counters();
     bit [31:0] reads;
     bit [31:0] writes;
@@ -493,13 +532,16 @@
     bit [31:0] misses;
     bit [31:0] swaps;
     bit [31:0] errors;
+    bit [31:0] full;
     reg_read(REG_CNT_READ, reads);
     reg_read(REG_CNT_WRITE, writes);
     reg_read(REG_CNT_HIT, hits);
     reg_read(REG_CNT_MISS, misses);
     reg_read(REG_CNT_SWAP, swaps);
     reg_read(REG_CNT_ERROR, errors);
-    $display("counters: read %0d write %0d hit %0d miss %0d swap %0d error %0d", reads, writes, hits, misses, swaps, errors);
+    reg_read(REG_CNT_TRACKER_FULL, full);
+    $display("counters: read %0d write %0d hit %0d miss %0d swap %0d error %0d tracker full %0d",
+             reads, writes, hits, misses, swaps, errors, full);
     if (reads != 32'(count_read))
       fail($sformatf("CNT_READ is %0d, %0d reads were accepted", reads, count_read));
     if (writes != 32'(count_write))
@@ -512,6 +554,7 @@
       fail($sformatf("CNT_SWAP is %0d, with %0d swap reads of slow lines", swaps, count_own_slow_read));
     if (errors != 32'(count_error))
       fail($sformatf("CNT_ERROR is %0d, %0d error responses were seen", errors, count_error));
+    check_tracker_full(full);
   endtask
 
   task automatic final_checks();
@@ -786,6 +829,7 @@
     $display("FIGURE hit_read_cycles_per_line %0.2f", rate);
     accept_log.delete();
     wait_quiet();
+    check_counters();
 
     // mixed traffic with swaps, for power
     pool = groups;
@@ -1088,6 +1132,21 @@
     for (int word = 0; word < 3; word++)
       for (int index = 0; index < 8; index++)
         pool.push_back(longint'('h5100 + 256 * word) * 32 + longint'(index));
+
+    // hits on fast lines held at the tier fill the tracker, and the counter must grow
+    group = longint'('h5400) * 32;
+    warm(group);
+    wait_quiet();
+    check_counters();
+    rse_ref::set_tier(FAST, 200, 0, 100, 100);
+    for (int index = 0; index < 40; index++)
+      rse_ref::send_read(line_addr(0, group + longint'(index % 32)));
+    drain_host();
+    wait_quiet();
+    check_counters();
+    if (tracker_low == 0)
+      fail("the ports never showed the tracker full with a request waiting");
+
     // more requests in flight than the tracker holds
     rse_ref::set_tier(FAST, 150, 50, 100, 100);
     rse_ref::set_tier(SLOW, 250, 50, 100, 100);
@@ -1351,7 +1410,7 @@
     reg_expect(REG_RESUME, 32'h0);
     wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
     reg_expect(REG_STATUS, 32'h21);
-    for (int index = 0; index < 6; index++)
+    for (int index = 0; index < COUNTERS; index++)
       reg_expect(REG_CNT_READ + 12'(4 * index), 32'h0);
   endtask
 
@@ -1644,15 +1703,15 @@
                      write ? "write" : "read", addr, size, resp));
   endtask
 
-  task automatic read_counters(output bit [31:0] values [6]);
-    for (int index = 0; index < 6; index++)
+  task automatic read_counters(output bit [31:0] values [COUNTERS]);
+    for (int index = 0; index < COUNTERS; index++)
       reg_read(REG_CNT_READ + 12'(4 * index), values[index]);
   endtask
 
   task automatic test_regs();
     bit [31:0] value;
-    bit [31:0] earlier [6];
-    bit [31:0] later [6];
+    bit [31:0] earlier [COUNTERS];
+    bit [31:0] later [COUNTERS];
     bit [11:0] unmapped [$];
     bit [11:0] writable [$];
     int        resp;
@@ -1666,7 +1725,7 @@
     reg_expect(REG_RESUME, 32'h0);
     wait_status(ST_READY, 1, 200, "READY after mc_rst_n");
     reg_expect(REG_STATUS, 32'h21, 32'h3f);
-    for (int index = 0; index < 6; index++)
+    for (int index = 0; index < COUNTERS; index++)
       reg_expect(REG_CNT_READ + 12'(4 * index), 32'h0);
 
     // read-only registers and unmapped offsets
@@ -1674,7 +1733,7 @@
     reg_expect(REG_ID, ID_VALUE);
     u_ahb.transfer(1, REG_STATUS, 3'd2, 32'hffff_ffff, value, resp);
     reg_expect(REG_STATUS, 32'h21, 32'h3f);
-    unmapped = '{12'h018, 12'h01c, 12'h038, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'hffc};
+    unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], 32'hffff_ffff);
       reg_expect(unmapped[index], 32'h0);
@@ -1690,7 +1749,7 @@
     reg_expect(REG_META_BASE, 32'h0);
 
     // only aligned word accesses are legal
-    writable = '{REG_CTRL, REG_META_BASE, REG_RATE, REG_RESUME, REG_CNT_READ, REG_ID, 12'h018};
+    writable = '{REG_CTRL, REG_META_BASE, REG_RATE, REG_RESUME, REG_CNT_READ, REG_CNT_TRACKER_FULL, REG_ID, 12'h018};
     foreach (writable[index]) begin
       illegal_access(1, writable[index], 3'd0);
       illegal_access(1, writable[index], 3'd1);
@@ -1756,11 +1815,11 @@
 
     // each counter clears alone on a write
     check_counters();
-    for (int index = 0; index < 6; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       read_counters(earlier);
       reg_write(REG_CNT_READ + 12'(4 * index), 32'h1234_5678);
       read_counters(later);
-      for (int other = 0; other < 6; other++)
+      for (int other = 0; other < COUNTERS; other++)
         if (other == index && later[other] != 0)
           fail($sformatf("counter at 0x%03h reads %0d after its write", REG_CNT_READ + 12'(4 * index), later[other]));
         else if (other != index && later[other] != earlier[other])
@@ -1768,8 +1827,10 @@
                          REG_CNT_READ + 12'(4 * other), earlier[other], later[other]));
     end
     rse_ref::clear_counts();
+    rse_ref::tracker_restart(0);
     random_traffic(200);
     final_checks();
+    tracker_cases();
   endtask
 
   task automatic test_random();
@@ -2150,6 +2211,143 @@
     final_checks();
   endtask
 
+  // reads of fast lines held at the tier: 24 take the tracker's entries and two wait in the request queue
+  task automatic hold_tracker(longint unsigned base, int latency);
+    int waited;
+    rse_ref::set_tier(FAST, latency, 0, 100, 100);
+    for (int index = 0; index < TRACKER_DEPTH + REQUEST_QUEUE; index++)
+      rse_ref::send_read(line_addr(0, base + longint'(index)));
+    waited = 0;
+    while (rse_ref::inflight_count() < TRACKER_DEPTH + REQUEST_QUEUE && waited < 300) begin
+      @(posedge bench_clk);
+      waited++;
+    end
+    if (waited >= 300)
+      fail($sformatf("only %0d of %0d reads accepted with the tracker full", rse_ref::inflight_count(),
+                     TRACKER_DEPTH + REQUEST_QUEUE));
+    mc_cycles(10);
+  endtask
+
+  task automatic release_tracker();
+    default_tiers();
+    drain_host();
+    wait_quiet();
+    check_counters();
+  endtask
+
+  // a full tracker held, clears while it counts, rate switches with requests waiting at the drain,
+  // and an access in the first cycle after each reset
+  task automatic tracker_cases();
+    longint unsigned base;
+    bit [31:0]       first;
+    bit [31:0]       second;
+    bit [31:0]       value;
+    longint          first_at;
+    longint          second_at;
+    longint          write_at;
+    longint          end_at;
+    longint          span;
+    int              resp;
+    real             bound;
+
+    base = fresh_group();
+    warm(base + 31);
+    wait_quiet();
+    check_counters();
+
+    // a full tracker held: two reads differ by the clk_mc cycles between their address phases, one either way
+    hold_tracker(base, 1500);
+    for (int pair = 0; pair < 6; pair++) begin
+      tracker_read("while the tracker is full", first, first_at);
+      mc_cycles($urandom_range(40, 1));
+      tracker_read("while the tracker is full", second, second_at);
+      span = second_at - first_at;
+      $display("tracker full: reads %0d cycles apart differ by %0d", span, second - first);
+      if (longint'(second - first) < span - 1 || longint'(second - first) > span + 1)
+        fail($sformatf("CNT_TRACKER_FULL grew by %0d between reads %0d cycles apart with the tracker full",
+                       second - first, span));
+    end
+
+    // a write clears it while it counts. A write is taken no earlier than two cycles after its address phase
+    // and before its transfer ends, and the cycle in which it is taken does not count.
+    for (int trial = 0; trial < 6; trial++) begin
+      u_ahb.transfer(1, REG_CNT_TRACKER_FULL, 3'd2, 32'hffff_ffff, value, resp);
+      write_at = u_ahb.address_cycle;
+      end_at = u_ahb.end_cycle;
+      if (resp != 0)
+        fail($sformatf("CNT_TRACKER_FULL write ended with response %0d", resp));
+      rse_ref::tracker_cleared(write_at, end_at);
+      mc_cycles($urandom_range(30));
+      tracker_read("after a clear", value, second_at);
+      span = second_at - write_at;
+      $display("tracker full: a read %0d cycles after a clear returns %0d", span, value);
+      if (longint'(value) < second_at + 2 - end_at || longint'(value) > span + 1)
+        fail($sformatf("CNT_TRACKER_FULL reads %0d with the tracker full, %0d cycles after a clear whose transfer took %0d",
+                       value, span, end_at - write_at));
+    end
+
+    // fab_rst_n alone leaves it counting: the first access after it covers every cycle before and during it
+    tracker_read("before fab_rst_n", first, first_at);
+    reset_pulse(0, 1, 10.0);
+    tracker_read("in the first cycle after fab_rst_n", second, second_at, 1);
+    span = second_at - first_at;
+    $display("tracker full: fab_rst_n between reads %0d cycles apart, which differ by %0d", span, second - first);
+    if (longint'(second - first) < span - 1 || longint'(second - first) > span + 1)
+      fail($sformatf("CNT_TRACKER_FULL grew by %0d across fab_rst_n, between reads %0d cycles apart", second - first, span));
+    release_tracker();
+
+    // a rate switch each way with requests waiting as the drain begins: they count until they get entries,
+    // and nothing counts after the drain
+    for (int to_lo = 1; to_lo >= 0; to_lo--) begin
+      hold_tracker(base, 300);
+      tracker_read("before a rate switch", first, first_at);
+      reg_write(REG_RATE, 32'(to_lo));
+      host_ready_forbidden = 1;
+      reg_expect(REG_STATUS, 32'h4, 32'h3c);
+      wait_paused(to_lo, bound);
+      tracker_read("while paused", value, second_at);
+      mc_cycles(8);
+      select_bin(to_lo);
+      resume(to_lo);
+      tracker_read("after RESUME", second, second_at);
+      $display("tracker full: %0d before the switch to %s, %0d while paused, %0d after RESUME",
+               first, to_lo ? "lo" : "hi", value, second);
+      if (second != value)
+        fail($sformatf("CNT_TRACKER_FULL reads %0d after RESUME and %0d while paused", second, value));
+      release_tracker();
+    end
+
+    // mc_rst_n alone while it counts: the first access after it ends with ERROR or reads 0
+    hold_tracker(base, 1500);
+    tracker_read("before mc_rst_n", first, first_at);
+    reset_pulse(1, 0, 10.0);
+    u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp, 1);
+    $display("tracker full: the access in the first cycle after mc_rst_n ends with response %0d", resp);
+    for (int attempt = 0; resp == 1 && attempt < 20; attempt++) begin
+      if (!error_expected_now()) begin
+        fail($sformatf("CNT_TRACKER_FULL read ended with ERROR %0.1f ns after mc_rst_n was released",
+                       $realtime - mc_released_at));
+        break;
+      end
+      u_ahb.transfer(0, REG_CNT_TRACKER_FULL, 3'd2, 0, value, resp);
+    end
+    if (resp != 0)
+      fail($sformatf("CNT_TRACKER_FULL reads end with response %0d after mc_rst_n", resp));
+    else if (value != 0)
+      fail($sformatf("CNT_TRACKER_FULL reads %0d in the first access after mc_rst_n that does not end with ERROR (%0d before)",
+                     value, first));
+    default_tiers();
+    setup();
+
+    // traffic with swaps afterwards
+    pool.delete();
+    for (int index = 0; index < 32; index++)
+      pool.push_back(base + longint'(index));
+    traffic_read_pct = 60;
+    random_traffic(300, 12);
+    final_checks();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
diff -ru a/tb/rse_ahb_master.sv b/tb/rse_ahb_master.sv
--- a/tb/rse_ahb_master.sv	2026-12-24 20:06:39.611148978 +0000
+++ b/tb/rse_ahb_master.sv	2026-12-24 20:06:39.614376077 +0000
@@ -29,6 +29,18 @@
   longint fab_cycle;
   int     last_wait;
 
+  // clk_mc cycle count at the edge that ends the last transfer's address phase, and at the one that ends it
+  longint edge_cycle = 0;
+  longint address_cycle = 0;
+  longint end_cycle = 0;
+
+  // sampled just after the edge: the clk_mc edge of the same instant then counts as earlier, as it does
+  // for the block's synchronizers
+  always @(posedge clk) begin
+    #0.001;
+    edge_cycle = cycle;
+  end
+
   initial begin
     hsel = 0;
     haddr = 0;
@@ -166,6 +178,7 @@
     hsize = $urandom();
     if (!rst_n)
       return;
+    address_cycle = edge_cycle;
     data_phase = 1;
     hwdata = request_wdata;
 
@@ -190,6 +203,7 @@
     last_wait = waits;
     @(posedge clk);
     #0.2;
+    end_cycle = edge_cycle;
     data_phase = 0;
     hwdata = $urandom();
     if (!rst_n)
diff -ru a/tb/rse_ref_pkg.sv b/tb/rse_ref_pkg.sv
--- a/tb/rse_ref_pkg.sv	2026-12-24 20:06:39.611267020 +0000
+++ b/tb/rse_ref_pkg.sv	2026-12-24 20:06:39.614627467 +0000
@@ -166,8 +166,169 @@
     return (longint'(tier) << 40) | addr;
   endfunction
 
+  // tracker-full counter model, from the host and tier ports
+  localparam int TRACKER_DEPTH = 24;
+  localparam int REQUEST_QUEUE = 2;
+  localparam int TOTAL_BUSY = 0;
+  localparam int TOTAL_FULL = 1;
+  localparam int TOTAL_SURE = 2;
+
+  // context: the cycle from which it runs (a point of rest or mc_rst_n), its first tier response and swap
+  bit     tracker_known = 0;
+  longint tracker_start = 0;
+  longint tracker_response = -1;
+  longint tracker_swap = -1;
+  bit     tracker_read_group [longint unsigned];
+  int     tracker_peak = 0;
+
+  // per cycle from tracker_start: requests in flight, requests that cannot have been answered yet
+  int     tracker_level [$];
+  int     tracker_unanswered [$];
+
+  // running totals per cycle of the cycles that may count (a request in flight, or 25 of them) and must count
+  longint tracker_busy [$];
+  longint tracker_full [$];
+  longint tracker_sure [$];
+
+  // counter value and the cycles from which its growth is bounded above and below
+  bit [31:0] tracker_value = 0;
+  longint    tracker_from = 0;
+  longint    tracker_sure_from = 0;
+  longint    tracker_low = 0;
+  longint    tracker_high = 0;
+
   class rse_ref;
 
+    // tracker-full counter: restart the context at a point of rest or at mc_rst_n, with the counter's value
+    static function automatic void tracker_restart(bit [31:0] value);
+      tracker_known = 1;
+      tracker_start = cycle;
+      tracker_response = -1;
+      tracker_swap = -1;
+      tracker_read_group.delete();
+      tracker_peak = 0;
+      tracker_level.delete();
+      tracker_unanswered.delete();
+      tracker_busy.delete();
+      tracker_full.delete();
+      tracker_sure.delete();
+      tracker_value = value;
+      tracker_from = cycle;
+      tracker_sure_from = cycle;
+    endfunction
+
+    // a write cleared the counter: taken no earlier than two cycles after its address phase, and before
+    // the transfer ended
+    static function automatic void tracker_cleared(longint address_cycle, longint end_cycle);
+      tracker_value = 0;
+      tracker_from = address_cycle + 2;
+      tracker_sure_from = end_cycle;
+    endfunction
+
+    // once per clk_mc cycle, after the agents have stepped. A request that the ports show cannot have been
+    // answered yet is an in-range request accepted before a tier has answered anything in this context,
+    // and for a write, in a group that no read of this context could have started a swap in.
+    static function automatic void tracker_sample(bit tier_response, bit swap_command, int partial_tag);
+      int     level;
+      int     unanswered;
+      int     count;
+      int     most;
+      int     fewest;
+      longint total;
+      if (!tracker_known)
+        return;
+      if (tier_response && tracker_response < 0)
+        tracker_response = cycle;
+      if (swap_command && tracker_swap < 0)
+        tracker_swap = cycle;
+
+      level = 0;
+      for (int tag = 0; tag < 256; tag++)
+        if (inflight_valid[tag]) begin
+          level++;
+          if (!inflight[tag].write && !out_of_range(inflight[tag].addr))
+            tracker_read_group[group_of(inflight[tag].addr)] = 1;
+        end
+      unanswered = 0;
+      if (tracker_response < 0)
+        for (int tag = 0; tag < 256; tag++)
+          if (inflight_valid[tag] && tag != partial_tag && !out_of_range(inflight[tag].addr) &&
+              !reserved_group(group_of(inflight[tag].addr)) &&
+              (!inflight[tag].write || !tracker_read_group.exists(group_of(inflight[tag].addr))))
+            unanswered++;
+      if (level > tracker_peak)
+        tracker_peak = level;
+      tracker_level.push_back(level);
+      tracker_unanswered.push_back(unanswered);
+
+      // the cycle before this one, taken one cycle either way
+      count = tracker_level.size();
+      if (count < 2)
+        return;
+      most = 0;
+      fewest = TRACKER_DEPTH + REQUEST_QUEUE;
+      for (int index = (count >= 3 ? count - 3 : 0); index < count; index++) begin
+        if (tracker_level[index] > most)
+          most = tracker_level[index];
+        if (tracker_unanswered[index] < fewest)
+          fewest = tracker_unanswered[index];
+      end
+      total = tracker_busy.size() > 0 ? tracker_busy[$] : 0;
+      tracker_busy.push_back(total + (most >= 1));
+      total = tracker_full.size() > 0 ? tracker_full[$] : 0;
+      tracker_full.push_back(total + (most >= TRACKER_DEPTH + 1));
+      total = tracker_sure.size() > 0 ? tracker_sure[$] : 0;
+      tracker_sure.push_back(total + (fewest >= TRACKER_DEPTH + REQUEST_QUEUE));
+    endfunction
+
+    static function automatic longint tracker_total(int kind, longint first, longint last);
+      longint low_index;
+      longint high_index;
+      longint below;
+      low_index = first - tracker_start;
+      high_index = last - tracker_start;
+      if (low_index < 0)
+        low_index = 0;
+      if (high_index >= tracker_busy.size())
+        high_index = tracker_busy.size() - 1;
+      if (high_index < low_index)
+        return 0;
+      case (kind)
+        TOTAL_BUSY: begin
+          below = low_index > 0 ? tracker_busy[low_index - 1] : 0;
+          return tracker_busy[high_index] - below;
+        end
+        TOTAL_FULL: begin
+          below = low_index > 0 ? tracker_full[low_index - 1] : 0;
+          return tracker_full[high_index] - below;
+        end
+        default: begin
+          below = low_index > 0 ? tracker_sure[low_index - 1] : 0;
+          return tracker_sure[high_index] - below;
+        end
+      endcase
+    endfunction
+
+    // the value read is the count up to a cycle in taken_first to taken_last. Its growth must lie between
+    // the cycles in which the ports show 24 entries taken and a request waiting, and those in which 25
+    // requests could be in flight (any request at all once a swap has been seen, since a deferred swap
+    // parks its entry after the answer).
+    static function automatic void tracker_check(bit [31:0] value, longint taken_first, longint taken_last, string what);
+      bit [31:0] grown;
+      if (!tracker_known)
+        return;
+      grown = value - tracker_value;
+      tracker_low = tracker_total(TOTAL_SURE, tracker_sure_from, taken_first - 1);
+      if (tracker_swap >= 0)
+        tracker_high = tracker_total(TOTAL_BUSY, tracker_from, taken_last);
+      else
+        tracker_high = tracker_total(TOTAL_FULL, tracker_from, taken_last);
+      if (longint'(grown) < tracker_low || longint'(grown) > tracker_high)
+        fail($sformatf("CNT_TRACKER_FULL %s reads %0d, a growth of %0d where the ports allow %0d to %0d (%s)",
+                       what, value, grown, tracker_low, tracker_high,
+                       tracker_swap >= 0 ? "swaps seen" : "no swap"));
+    endfunction
+
     // tier contents and the location rule
     static function automatic longint unsigned mix64(longint unsigned value);
       value = value + 64'h9e3779b97f4a7c15;
