`timescale 1ns/1ps

package rse_ref_pkg;

  localparam int FAST = 0;
  localparam int SLOW = 1;

  localparam longint unsigned GROUP_COUNT = 64'd1 << 28;
  localparam longint unsigned META_LINES = 64'd1 << 20;

  localparam int RULE_NEVER = 0;
  localparam int RULE_ALWAYS = 1;
  localparam int RULE_EITHER = 2;

  localparam int WRITE_DONE = 0;
  localparam int WRITE_LOST = 1;
  localparam int WRITE_UNSURE = 2;

  localparam int CLASS_ANY = 0;
  localparam int CLASS_HOST = 1;
  localparam int CLASS_OWN = 2;

  typedef bit [511:0] line_t;
  typedef bit [63:0] bytes_t;

  typedef struct {
    bit              write;
    longint unsigned addr;
    bit [7:0]        tag;
    line_t           data;
    bytes_t          mask;
    line_t           expect_data;
    bytes_t          expect_known;
    int              error_rule;
    bit              rule_fixed;
    int              write_outcome;
    longint          accept_cycle;
  } host_req_t;

  typedef struct {
    int              tier;
    bit              write;
    longint unsigned addr;
    int              tag_class;
    int              latency;
    bit              error;
  } injection_t;

  typedef struct {
    int              tier;
    longint          cycle;
    bit              write;
    longint unsigned addr;
    bit [7:0]        tag;
  } cmd_note_t;

  typedef struct {
    int latency_min;
    int latency_span;
    int cmd_ready_pct;
    int rsp_valid_pct;
    longint stall_until;
  } tier_cfg_t;

  // run state
  int     error_count = 0;
  longint cycle = 0;
  bit     verbose = 0;
  bit     checks_enabled = 0;

  int printed [string];

  // a repeated message is printed once
  function automatic void fail(string message);
    error_count++;
    if (printed.exists(message)) begin
      printed[message]++;
      return;
    end
    printed[message] = 1;
    if (printed.num() <= 25)
      $display("%0.3f ns: error: %s", $realtime, message);
  endfunction

  // address map
  longint unsigned meta_base = 64'h0030_0000;

  function automatic bit [1:0] member_of(longint unsigned line);
    return line[29:28];
  endfunction

  function automatic longint unsigned group_of(longint unsigned line);
    return line & (GROUP_COUNT - 1);
  endfunction

  function automatic longint unsigned line_addr(int member, longint unsigned group);
    return (longint'(member) << 28) | group;
  endfunction

  function automatic bit out_of_range(longint unsigned line);
    return (line >> 30) != 0;
  endfunction

  function automatic bit reserved_group(longint unsigned group);
    return (group >> 20) == (meta_base >> 20);
  endfunction

  function automatic bit in_meta(longint unsigned fast_addr);
    return fast_addr >= meta_base && fast_addr < meta_base + META_LINES;
  endfunction

  function automatic longint unsigned meta_line_of(longint unsigned group);
    return meta_base + ((group >> 5) >> 3);
  endfunction

  // tier storage
  line_t fast_store [longint unsigned];
  line_t slow_store [longint unsigned];
  bit    fast_written [longint unsigned];
  bit    slow_written [longint unsigned];

  // tags as software initialized them
  bit [1:0] initial_tag [longint unsigned];

  // flat host memory
  line_t  ref_store [longint unsigned];
  bytes_t ref_unknown [longint unsigned];
  bit     touched [longint unsigned];

  // host requests in flight, by tag
  host_req_t inflight [256];
  bit        inflight_valid [256];

  // bench counts, cleared with the block's counters
  longint count_read = 0;
  longint count_write = 0;
  longint count_lookup = 0;
  longint count_error = 0;
  longint count_fill = 0;
  longint count_own_slow_read = 0;

  // host agent control
  host_req_t host_queue [$];
  int        host_gap_pct = 0;
  int        host_beat_gap_pct = 0;
  int        host_rsp_ready_pct = 100;
  bit        host_ready_forbidden = 1;
  // before the first mc_rst_n the block's registers hold no defined state, so nothing is checked
  bit        mc_reset_seen = 0;
  bit        host_active = 0;
  longint    host_last_accept = -1;
  longint    accept_log [$];
  realtime   last_activity = 0;

  // tier model control
  tier_cfg_t tier_cfg [2];
  injection_t      injections [$];
  cmd_note_t cmd_log [$];
  bit        cmd_log_enable = 0;
  int        rsp_done [longint unsigned];
  longint    swap_seen [longint unsigned];
  longint    read_window [longint unsigned];
  longint    fill_window [longint unsigned];

  function automatic longint unsigned tier_key(int tier, longint unsigned addr);
    return (longint'(tier) << 40) | addr;
  endfunction

  // tracker-full counter model, from the host and tier ports
  localparam int TRACKER_DEPTH = 24;
  localparam int REQUEST_QUEUE = 2;
  localparam int TOTAL_BUSY = 0;
  localparam int TOTAL_FULL = 1;
  localparam int TOTAL_SURE = 2;

  // context: the cycle from which it runs (a point of rest or mc_rst_n), its first tier response and swap
  bit     tracker_known = 0;
  longint tracker_start = 0;
  longint tracker_response = -1;
  longint tracker_swap = -1;
  bit     tracker_read_group [longint unsigned];
  int     tracker_peak = 0;

  // per cycle from tracker_start: requests in flight, requests that cannot have been answered yet
  int     tracker_level [$];
  int     tracker_unanswered [$];

  // running totals per cycle of the cycles that may count (a request in flight, or 25 of them) and must count
  longint tracker_busy [$];
  longint tracker_full [$];
  longint tracker_sure [$];

  // counter value and the cycles from which its growth is bounded above and below
  bit [31:0] tracker_value = 0;
  longint    tracker_from = 0;
  longint    tracker_sure_from = 0;
  longint    tracker_low = 0;
  longint    tracker_high = 0;

  class rse_ref;

    // tracker-full counter: restart the context at a point of rest or at mc_rst_n, with the counter's value
    static function automatic void tracker_restart(bit [31:0] value);
      tracker_known = 1;
      tracker_start = cycle;
      tracker_response = -1;
      tracker_swap = -1;
      tracker_read_group.delete();
      tracker_peak = 0;
      tracker_level.delete();
      tracker_unanswered.delete();
      tracker_busy.delete();
      tracker_full.delete();
      tracker_sure.delete();
      tracker_value = value;
      tracker_from = cycle;
      tracker_sure_from = cycle;
    endfunction

    // a write cleared the counter: taken no earlier than two cycles after its address phase, and before
    // the transfer ended
    static function automatic void tracker_cleared(longint address_cycle, longint end_cycle);
      tracker_value = 0;
      tracker_from = address_cycle + 2;
      tracker_sure_from = end_cycle;
    endfunction

    // once per clk_mc cycle, after the agents have stepped. A request that the ports show cannot have been
    // answered yet is an in-range request accepted before a tier has answered anything in this context,
    // and for a write, in a group that no read of this context could have started a swap in.
    static function automatic void tracker_sample(bit tier_response, bit swap_command, int partial_tag);
      int     level;
      int     unanswered;
      int     count;
      int     most;
      int     fewest;
      longint total;
      if (!tracker_known)
        return;
      if (tier_response && tracker_response < 0)
        tracker_response = cycle;
      if (swap_command && tracker_swap < 0)
        tracker_swap = cycle;

      level = 0;
      for (int tag = 0; tag < 256; tag++)
        if (inflight_valid[tag]) begin
          level++;
          if (!inflight[tag].write && !out_of_range(inflight[tag].addr))
            tracker_read_group[group_of(inflight[tag].addr)] = 1;
        end
      unanswered = 0;
      if (tracker_response < 0)
        for (int tag = 0; tag < 256; tag++)
          if (inflight_valid[tag] && tag != partial_tag && !out_of_range(inflight[tag].addr) &&
              !reserved_group(group_of(inflight[tag].addr)) &&
              (!inflight[tag].write || !tracker_read_group.exists(group_of(inflight[tag].addr))))
            unanswered++;
      if (level > tracker_peak)
        tracker_peak = level;
      tracker_level.push_back(level);
      tracker_unanswered.push_back(unanswered);

      // the cycle before this one, taken one cycle either way
      count = tracker_level.size();
      if (count < 2)
        return;
      most = 0;
      fewest = TRACKER_DEPTH + REQUEST_QUEUE;
      for (int index = (count >= 3 ? count - 3 : 0); index < count; index++) begin
        if (tracker_level[index] > most)
          most = tracker_level[index];
        if (tracker_unanswered[index] < fewest)
          fewest = tracker_unanswered[index];
      end
      total = tracker_busy.size() > 0 ? tracker_busy[$] : 0;
      tracker_busy.push_back(total + (most >= 1));
      total = tracker_full.size() > 0 ? tracker_full[$] : 0;
      tracker_full.push_back(total + (most >= TRACKER_DEPTH + 1));
      total = tracker_sure.size() > 0 ? tracker_sure[$] : 0;
      tracker_sure.push_back(total + (fewest >= TRACKER_DEPTH + REQUEST_QUEUE));
    endfunction

    static function automatic longint tracker_total(int kind, longint first, longint last);
      longint low_index;
      longint high_index;
      longint below;
      low_index = first - tracker_start;
      high_index = last - tracker_start;
      if (low_index < 0)
        low_index = 0;
      if (high_index >= tracker_busy.size())
        high_index = tracker_busy.size() - 1;
      if (high_index < low_index)
        return 0;
      case (kind)
        TOTAL_BUSY: begin
          below = low_index > 0 ? tracker_busy[low_index - 1] : 0;
          return tracker_busy[high_index] - below;
        end
        TOTAL_FULL: begin
          below = low_index > 0 ? tracker_full[low_index - 1] : 0;
          return tracker_full[high_index] - below;
        end
        default: begin
          below = low_index > 0 ? tracker_sure[low_index - 1] : 0;
          return tracker_sure[high_index] - below;
        end
      endcase
    endfunction

    // the value read is the count up to a cycle in taken_first to taken_last. Its growth must lie between
    // the cycles in which the ports show 24 entries taken and a request waiting, and those in which 25
    // requests could be in flight (any request at all once a swap has been seen, since a deferred swap
    // parks its entry after the answer).
    static function automatic void tracker_check(bit [31:0] value, longint taken_first, longint taken_last, string what);
      bit [31:0] grown;
      if (!tracker_known)
        return;
      grown = value - tracker_value;
      tracker_low = tracker_total(TOTAL_SURE, tracker_sure_from, taken_first - 1);
      if (tracker_swap >= 0)
        tracker_high = tracker_total(TOTAL_BUSY, tracker_from, taken_last);
      else
        tracker_high = tracker_total(TOTAL_FULL, tracker_from, taken_last);
      if (longint'(grown) < tracker_low || longint'(grown) > tracker_high)
        fail($sformatf("CNT_TRACKER_FULL %s reads %0d, a growth of %0d where the ports allow %0d to %0d (%s)",
                       what, value, grown, tracker_low, tracker_high,
                       tracker_swap >= 0 ? "swaps seen" : "no swap"));
    endfunction

    // tier contents and the location rule
    static function automatic longint unsigned mix64(longint unsigned value);
      value = value + 64'h9e3779b97f4a7c15;
      value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
      value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
      return value ^ (value >> 31);
    endfunction

    static function automatic void locate(int member, int tag, longint unsigned group,
                                   output int tier, output longint unsigned addr);
      int slot;
      if (member == tag) begin
        tier = FAST;
        addr = group;
        return;
      end
      slot = (member == 0) ? tag : member;
      tier = SLOW;
      addr = (longint'(slot - 1) << 28) | group;
    endfunction

    static function automatic line_t tier_initial(int tier, longint unsigned addr);
      line_t value;
      if (tier == FAST && in_meta(addr))
        return '0;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = mix64((longint'(tier + 1) << 56) ^ (addr << 4) ^ longint'(word));
      return value;
    endfunction

    static function automatic line_t tier_get(int tier, longint unsigned addr);
      if (tier == FAST && fast_store.exists(addr))
        return fast_store[addr];
      if (tier == SLOW && slow_store.exists(addr))
        return slow_store[addr];
      return tier_initial(tier, addr);
    endfunction

    static function automatic void tier_put(int tier, longint unsigned addr, line_t data, bytes_t mask);
      line_t value;
      value = tier_get(tier, addr);
      for (int byte_index = 0; byte_index < 64; byte_index++)
        if (mask[byte_index])
          value[8*byte_index +: 8] = data[8*byte_index +: 8];
      if (tier == FAST) begin
        fast_store[addr] = value;
        fast_written[addr] = 1;
      end else begin
        slow_store[addr] = value;
        slow_written[addr] = 1;
      end
    endfunction

    static function automatic int initial_tag_of(longint unsigned group);
      return initial_tag.exists(group) ? int'(initial_tag[group]) : 0;
    endfunction

    static function automatic int stored_tag(longint unsigned group);
      line_t value;
      int    bit_index;
      value = tier_get(FAST, meta_line_of(group));
      bit_index = 64 * int'((group >> 5) & 7) + 2 * int'(group & 31);
      return int'(value[bit_index +: 2]);
    endfunction

    // back-door write of the metadata region, done before ENABLE
    static function automatic void preload_tag(longint unsigned group, int tag);
      line_t value;
      int    bit_index;
      value = tier_get(FAST, meta_line_of(group));
      bit_index = 64 * int'((group >> 5) & 7) + 2 * int'(group & 31);
      value[bit_index +: 2] = tag[1:0];
      fast_store[meta_line_of(group)] = value;
      initial_tag[group] = tag[1:0];
    endfunction

    // flat host memory, updated in acceptance order
    static function automatic line_t ref_initial(longint unsigned line);
      int              tier;
      longint unsigned addr;
      locate(int'(member_of(line)), initial_tag_of(group_of(line)), group_of(line), tier, addr);
      return tier_initial(tier, addr);
    endfunction

    static function automatic line_t ref_get(longint unsigned line);
      if (ref_store.exists(line))
        return ref_store[line];
      return ref_initial(line);
    endfunction

    static function automatic bytes_t ref_unknown_get(longint unsigned line);
      if (ref_unknown.exists(line))
        return ref_unknown[line];
      return '0;
    endfunction

    static function automatic void ref_write(longint unsigned line, line_t data, bytes_t mask, int write_outcome);
      line_t  value;
      bytes_t unknown;
      if (write_outcome == WRITE_LOST)
        return;
      value = ref_get(line);
      unknown = ref_unknown_get(line);
      for (int byte_index = 0; byte_index < 64; byte_index++)
        if (mask[byte_index]) begin
          if (write_outcome == WRITE_UNSURE) begin
            unknown[byte_index] = 1;
          end else begin
            value[8*byte_index +: 8] = data[8*byte_index +: 8];
            unknown[byte_index] = 0;
          end
        end
      ref_store[line] = value;
      ref_unknown[line] = unknown;
    endfunction

    static function automatic void ref_forget(longint unsigned line, bytes_t mask);
      ref_unknown[line] = ref_unknown_get(line) | mask;
    endfunction

    static function automatic void ref_forget_group(longint unsigned group);
      for (int member = 0; member < 4; member++)
        ref_forget(line_addr(member, group), '1);
    endfunction

    // traffic
    static function automatic void clear_counts();
      count_read = 0;
      count_write = 0;
      count_lookup = 0;
      count_error = 0;
      count_fill = 0;
      count_own_slow_read = 0;
    endfunction

    static function automatic void send(bit write, longint unsigned addr, line_t data, bytes_t mask, int error_rule, int write_outcome);
      host_req_t entry;
      entry.write = write;
      entry.addr = addr;
      if (write) begin
        entry.data = data;
        entry.mask = mask;
      end else begin
        entry.data = random_line();
        entry.mask = random_mask();
      end
      entry.error_rule = error_rule;
      entry.rule_fixed = 1;
      entry.write_outcome = write_outcome;
      host_queue.push_back(entry);
    endfunction

    static function automatic void send_read(longint unsigned addr);
      send(0, addr, '0, '0, (out_of_range(addr) || reserved_group(group_of(addr))) ? RULE_ALWAYS : RULE_NEVER, WRITE_DONE);
      host_queue[$].rule_fixed = 0;
    endfunction

    static function automatic void send_write(longint unsigned addr, line_t data, bytes_t mask);
      send(1, addr, data, mask, (out_of_range(addr) || reserved_group(group_of(addr))) ? RULE_ALWAYS : RULE_NEVER, WRITE_DONE);
      host_queue[$].rule_fixed = 0;
    endfunction

    static function automatic int inflight_count();
      int total;
      total = 0;
      for (int tag = 0; tag < 256; tag++)
        total += inflight_valid[tag];
      return total;
    endfunction

    static function automatic line_t random_line();
      line_t value;
      for (int word = 0; word < 16; word++)
        value[32*word +: 32] = $urandom();
      return value;
    endfunction

    static function automatic bytes_t random_mask();
      case ($urandom_range(3))
        0: return '1;
        1: return {$urandom(), $urandom()};
        2: return {$urandom(), $urandom()} & {$urandom(), $urandom()};
        default: return 64'hff << (8 * $urandom_range(7));
      endcase
    endfunction

    // tier model settings and injected faults
    static function automatic void set_tier(int tier, int latency_min, int latency_span,
                                     int cmd_ready_pct, int rsp_valid_pct);
      tier_cfg[tier].latency_min = latency_min;
      tier_cfg[tier].latency_span = latency_span;
      tier_cfg[tier].cmd_ready_pct = cmd_ready_pct;
      tier_cfg[tier].rsp_valid_pct = rsp_valid_pct;
    endfunction

    static function automatic void inject(int tier, bit write, longint unsigned addr, int tag_class,
                                int latency, bit error);
      injection_t entry;
      entry.tier = tier;
      entry.write = write;
      entry.addr = addr;
      entry.tag_class = tag_class;
      entry.latency = latency;
      entry.error = error;
      injections.push_back(entry);
    endfunction

    static function automatic int find_injection(int tier, bit write, longint unsigned addr, bit [7:0] tag);
      foreach (injections[index]) begin
        if (injections[index].tier == tier && injections[index].write == write && injections[index].addr == addr &&
            (injections[index].tag_class == CLASS_ANY ||
             (injections[index].tag_class == CLASS_HOST && !tag[7]) ||
             (injections[index].tag_class == CLASS_OWN && tag[7])))
          return index;
      end
      return -1;
    endfunction

    static function automatic void error_groups(int tier, longint unsigned addr,
                                         output longint unsigned first_group, output longint unsigned last_group);
      if (tier == FAST && in_meta(addr)) begin
        first_group = (addr - meta_base) << 8;
        last_group = first_group + 255;
      end else begin
        first_group = group_of(addr);
        last_group = first_group;
      end
    endfunction

    // an injected error lets the requests that it can reach end with an error
    static function automatic void note_tier_error(int tier, longint unsigned addr, bit write);
      longint unsigned first_group;
      longint unsigned last_group;
      bit              fill;
      fill = (tier == FAST && in_meta(addr));
      error_groups(tier, addr, first_group, last_group);
      for (longint unsigned group = first_group; group <= last_group; group++)
        if (fill)
          fill_window[group] = -1;
        else if (!write)
          read_window[group] = -1;
      for (int tag = 0; tag < 256; tag++)
        if (inflight_valid[tag] && !inflight[tag].rule_fixed && !out_of_range(inflight[tag].addr)) begin
          longint unsigned group;
          group = group_of(inflight[tag].addr);
          if (group >= first_group && group <= last_group && (fill || inflight[tag].write == write))
            if (inflight[tag].error_rule == RULE_NEVER)
              inflight[tag].error_rule = RULE_EITHER;
        end
    endfunction

    static function automatic void close_error_window(int tier, longint unsigned addr);
      longint unsigned first_group;
      longint unsigned last_group;
      error_groups(tier, addr, first_group, last_group);
      for (longint unsigned group = first_group; group <= last_group; group++) begin
        if (fill_window.exists(group) && fill_window[group] < 0)
          fill_window[group] = cycle + 64;
        if (read_window.exists(group) && read_window[group] < 0)
          read_window[group] = cycle + 64;
      end
    endfunction

    static function automatic bit in_error_window(longint unsigned group, bit write);
      if (fill_window.exists(group) && (fill_window[group] < 0 || fill_window[group] >= cycle))
        return 1;
      if (!write && read_window.exists(group) && (read_window[group] < 0 || read_window[group] >= cycle))
        return 1;
      return 0;
    endfunction

    // with the block idle, every member of every group touched must sit where its tag says
    static function automatic void check_location_map();
      int checked;
      checked = 0;
      foreach (touched[group]) begin
        int tag;
        tag = stored_tag(group);
        for (int member = 0; member < 4; member++) begin
          int              tier;
          longint unsigned addr;
          longint unsigned line;
          line_t           actual;
          line_t           expected;
          bytes_t          unknown;
          line = line_addr(member, group);
          locate(member, tag, group, tier, addr);
          actual = tier_get(tier, addr);
          expected = ref_get(line);
          unknown = ref_unknown_get(line);
          for (int byte_index = 0; byte_index < 64; byte_index++)
            if (!unknown[byte_index] && actual[8*byte_index +: 8] != expected[8*byte_index +: 8]) begin
              fail($sformatf("location map: line 0x%0h (group 0x%0h member %0d, tag %0d) at %s 0x%0h, byte %0d is 0x%02h, expected 0x%02h",
                             line, group, member, tag, tier == FAST ? "fast" : "slow", addr, byte_index,
                             actual[8*byte_index +: 8], expected[8*byte_index +: 8]));
              break;
            end
          checked++;
        end
      end

      foreach (fast_written[addr]) begin
        if (in_meta(addr)) begin
          for (int word = 0; word < 8; word++)
            for (int index = 0; index < 32; index++) begin
              longint unsigned group;
              group = (((addr - meta_base) << 3) + longint'(word)) * 32 + longint'(index);
              if (!touched.exists(group) && stored_tag(group) != initial_tag_of(group))
                fail($sformatf("location map: tag of untouched group 0x%0h changed to %0d",
                               group, stored_tag(group)));
            end
        end else if (!touched.exists(addr)) begin
          fail($sformatf("fast tier address 0x%0h written, but its group was never requested", addr));
        end
      end

      foreach (slow_written[addr])
        if (!touched.exists(group_of(addr)))
          fail($sformatf("slow tier address 0x%0h written, but its group was never requested", addr));

      $display("location map checked: %0d lines of %0d groups, %0d fast and %0d slow lines written",
               checked, touched.num(), fast_written.num(), slow_written.num());
    endfunction

  endclass

endpackage
