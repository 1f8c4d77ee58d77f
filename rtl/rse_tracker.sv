module rse_tracker
  import rse_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   meta_base,

  // requests from the host port
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [39:0]  request_addr,
  input  logic [7:0]   request_tag,
  output logic         request_take,
  input  logic         data_ready,
  input  logic [255:0] data_beat0,
  input  logic [31:0]  data_mask0,
  input  logic [255:0] data_beat1,
  input  logic [31:0]  data_mask1,
  output logic         data_take,

  // remap cache
  input  logic         lookup_allowed,
  output logic         lookup_valid,
  output logic [27:0]  lookup_group,
  input  logic         result_hit,
  input  logic [1:0]   result_way,
  input  logic [1:0]   result_tag,
  output logic         lookup_taken,
  output logic         lookup_counted,
  input  logic         fill_done,
  input  logic         fill_error,
  input  logic [1:0]   fill_tag,
  input  logic [1:0]   fill_way,
  input  logic         broadcast_valid,
  input  logic [27:0]  broadcast_group,
  input  logic [1:0]   broadcast_tag,

  // swap slots
  output logic         probe_valid,
  output logic [27:0]  probe_group,
  input  logic         probe_match,
  input  logic [3:0]   probe_slot,
  output logic         held_valid,
  output logic [3:0]   held_slot,
  output logic [SLOT_COUNT-1:0] merge_waiting,
  input  logic [1:0]   probe_a_member,
  input  logic [1:0]   probe_b_member,
  input  logic         probe_a_out,
  input  logic         probe_b_out,
  input  logic         probe_a_fast,
  input  logic         probe_b_fast,
  input  logic [1:0]   probe_bank,
  input  logic [1:0]   probe_complete,
  input  logic [1:0]   probe_error,
  input  logic         slot_available,
  input  logic [3:0]   free_slot,
  output logic         start,
  output logic [27:0]  start_group,
  output logic [1:0]   start_way,
  output logic [1:0]   start_member,
  output logic [1:0]   start_tag,
  output logic         start_waiting,
  output logic [$clog2(TRACKER_DEPTH)-1:0] start_entry,
  output logic         merge_valid,
  output logic [3:0]   merge_slot,
  output logic         merge_line,
  output logic         merge_beat,
  output logic [255:0] merge_data,
  output logic [31:0]  merge_mask,
  input  logic         merge_grant,
  input  logic         line_done,
  input  logic [3:0]   line_done_slot,
  input  logic         line_done_line,
  input  logic         line_done_error,
  input  logic [SLOT_COUNT-1:0]   slot_freed,
  output logic [SLOT_COUNT-1:0]   slot_referenced,

  // host commands to the tier ports
  output logic         fast_push,
  input  logic         fast_grant,
  output logic         slow_push,
  input  logic         slow_grant,
  output logic         push_write,
  output logic [39:0]  push_addr,
  output logic [7:0]   push_tag,
  output logic [255:0] push_data0,
  output logic [31:0]  push_mask0,
  output logic [255:0] push_data1,
  output logic [31:0]  push_mask1,

  // responses
  output logic [TRACKER_DEPTH-1:0][7:0] entry_host_tag,
  output logic [TRACKER_DEPTH-1:0]      entry_write,
  output logic         answer_valid,
  output logic [$clog2(TRACKER_DEPTH)-1:0] answer_entry,
  output logic         answer_error,
  output logic         answer_buffer,
  output logic [3:0]   answer_slot,
  output logic         answer_line,
  input  logic         answer_take,
  input  logic         finish,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] finish_entry,

  output logic         idle,
  output logic         request_held_full
);

  localparam int EW = $clog2(TRACKER_DEPTH);
  localparam int MERGE_WAIT_DEPTH = TRACKER_DEPTH / 2 + 2;
  localparam int ENTRY_CODES = 2 ** EW;

  // entries
  logic [TRACKER_DEPTH-1:0][2:0]  entry_state;
  logic [TRACKER_DEPTH-1:0][1:0]  entry_member;
  logic [TRACKER_DEPTH-1:0][27:0] entry_group;
  logic [TRACKER_DEPTH-1:0][3:0]  entry_slot;
  logic [TRACKER_DEPTH-1:0]       entry_line;
  logic [TRACKER_DEPTH-1:0]       entry_error;
  logic [TRACKER_DEPTH-1:0]       entry_buffer;
  logic [TRACKER_DEPTH-1:0]       entry_defer;
  logic [TRACKER_DEPTH-1:0]       entry_defer_any;
  logic [TRACKER_DEPTH-1:0][3:0]  entry_defer_slot;
  logic [TRACKER_DEPTH-1:0]       entry_retry_ready;
  logic [TRACKER_DEPTH-1:0]       entry_retrying;
  logic [TRACKER_DEPTH-1:0][MERGE_WAIT_DEPTH-1:0] entry_wait_for;

  logic [TRACKER_DEPTH-1:0] entry_free;
  logic [TRACKER_DEPTH-1:0] reader_waiting;
  logic [TRACKER_DEPTH-1:0] line_waiter;

  always_comb begin
    slot_referenced = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      entry_free[i] = entry_state[i] == ENTRY_FREE;
      line_waiter[i] = line_done && entry_state[i] == ENTRY_BUFFER && entry_slot[i] == line_done_slot && entry_line[i] == line_done_line;
      reader_waiting[i] = entry_state[i] == ENTRY_BUFFER || (entry_buffer[i] && (entry_state[i] == ENTRY_ANSWER || entry_state[i] == ENTRY_SENDING));
      if (reader_waiting[i])
        slot_referenced[entry_slot[i]] = 1'b1;
    end
  end

  // reads by entry index
  // the index has codes past the last entry, so every read by index goes through a copy that is zero
  // there. a read past the end is left open to synthesis, and the proof of the netlist against the RTL
  // cannot be decided.
  logic [ENTRY_CODES-1:0]       retry_eligible_code;
  logic [ENTRY_CODES-1:0][1:0]  member_code;
  logic [ENTRY_CODES-1:0][27:0] group_code;
  logic [ENTRY_CODES-1:0]       defer_code;
  logic [ENTRY_CODES-1:0][2:0]  state_code;
  logic [ENTRY_CODES-1:0]       error_code;
  logic [ENTRY_CODES-1:0]       buffer_code;
  logic [ENTRY_CODES-1:0][3:0]  slot_code;
  logic [ENTRY_CODES-1:0]       line_code;
  logic [TRACKER_DEPTH-1:0]     retry_eligible;

  always_comb begin
    retry_eligible_code = '0;
    member_code = '0;
    group_code = '0;
    defer_code = '0;
    state_code = '0;
    error_code = '0;
    buffer_code = '0;
    slot_code = '0;
    line_code = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      retry_eligible_code[i] = retry_eligible[i];
      member_code[i] = entry_member[i];
      group_code[i] = entry_group[i];
      defer_code[i] = entry_defer[i];
      state_code[i] = entry_state[i];
      error_code[i] = entry_error[i];
      buffer_code[i] = entry_buffer[i];
      slot_code[i] = entry_slot[i];
      line_code[i] = entry_line[i];
    end
  end

  // pipeline registers of cycles 2 and 3
  logic                     s2_valid;
  logic                     s2_retry;
  logic [EW-1:0]            s2_entry;
  logic                     s2_write;
  logic [1:0]               s2_member;
  logic [27:0]              s2_group;
  logic                     s2_error;
  logic                     s2_fresh;
  logic [TRACKER_DEPTH-1:0] s2_same_line;

  logic                     s3_valid;
  logic                     s3_retry;
  logic [EW-1:0]            s3_entry;
  logic                     s3_write;
  logic [1:0]               s3_member;
  logic [27:0]              s3_group;
  logic                     s3_error;
  logic                     s3_hit;
  logic [1:0]               s3_way;
  logic [1:0]               s3_tag;
  logic [TRACKER_DEPTH-1:0] s3_same_line;
  logic                     s3_merge_second;
  logic                     s3_older_reader;
  logic                     s3_swapping;
  logic [3:0]               s3_slot;
  logic [1:0]               s3_a_member;
  logic [1:0]               s3_b_member;
  logic [1:0]               s3_bank;

  // cycle 1, where a deferred swap comes back ahead of new requests
  logic          retry_found;
  logic [EW-1:0] retry_entry;
  logic          retry_take;
  logic          host_take;
  logic          free_found;
  logic [EW-1:0] free_entry;
  logic          request_error;
  logic [1:0]    request_member;
  logic [27:0]   request_group;
  logic [TRACKER_DEPTH-1:0] same_line;

  // the deferred swap to come back is found in one cycle and read out in the
  // next, which keeps the search over the entries off the SRAM address. a
  // found entry is checked again as it is read out, and stays eligible after
  // that until it is taken, because nothing else clears its flags.
  logic          retry_search_found;
  logic [EW-1:0] retry_search_entry;
  logic [1:0]    retry_member;
  logic [27:0]   retry_group;

  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++)
      retry_eligible[i] = entry_defer[i] && entry_retry_ready[i] && !entry_retrying[i];
    free_found = entry_free != '0;
    free_entry = EW'(lowest_set(64'(entry_free)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_search_found <= 1'b0;
      retry_found <= 1'b0;
    end else begin
      retry_search_found <= retry_eligible != '0;
      retry_found <= retry_search_found && retry_eligible_code[retry_search_entry] && !retry_take;
    end
  end

  always_ff @(posedge clk) begin
    retry_search_entry <= EW'(lowest_set(64'(retry_eligible)));
    retry_entry <= retry_search_entry;
    retry_member <= member_code[retry_search_entry];
    retry_group <= group_code[retry_search_entry];
  end

  assign request_member = request_addr[29:28];
  assign request_group = request_addr[27:0];
  assign request_error = request_addr[39:30] != '0 || request_group[27:20] == meta_base;

  assign retry_take = !s2_valid && retry_found && lookup_allowed;
  assign host_take = !s2_valid && !retry_found && request_valid && free_found && (request_error || lookup_allowed);
  assign request_take = host_take;

  // tracker match in the allocation cycle
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++)
      same_line[i] = !entry_free[i] && entry_group[i] == request_group && entry_member[i] == request_member;
  end

  // cycle 2, where a request that cannot move on looks up again later
  logic s3_done;
  logic s3_free;
  logic s2_move;
  logic s2_relookup;
  logic [1:0] s2_result_tag;

  // cycle 3 is taken only when it is empty, which keeps its outcome off this
  // path, and at the line rate a request stays there one cycle, so none is lost
  assign s3_free = !s3_valid;
  assign s2_move = s2_valid && (s2_error || s2_fresh) && s3_free;
  assign s2_relookup = s2_valid && !s2_error && !s2_fresh && !s3_valid && lookup_allowed;

  // the broadcast group is matched a cycle early against the groups that the
  // stages will hold, because the location engine sets its group at least a
  // cycle before it broadcasts and keeps it through the broadcast
  logic [27:0] s2_group_next;
  logic [27:0] s3_group_next;
  logic        s2_broadcast_match;
  logic        s3_broadcast_match;

  assign s2_group_next = host_take ? request_group : retry_take ? retry_group : s2_group;
  assign s3_group_next = s2_move ? s2_group : s3_group;

  always_ff @(posedge clk) begin
    s2_broadcast_match <= broadcast_group == s2_group_next;
    s3_broadcast_match <= broadcast_group == s3_group_next;
  end

  broadcast_group_settled: assert property (@(posedge clk) disable iff (!rst_n)
    broadcast_valid |-> $stable(broadcast_group));

  assign s2_result_tag = broadcast_valid && s2_broadcast_match ? broadcast_tag : result_tag;

  assign lookup_valid = (host_take && !request_error) || retry_take || s2_relookup;
  assign lookup_group = s2_valid ? s2_group : retry_take ? retry_group : request_group;
  assign lookup_taken = s2_move && s2_fresh;
  assign lookup_counted = !s2_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else if (host_take || retry_take) begin
      s2_valid <= 1'b1;
      s2_fresh <= retry_take || !request_error;
    end else if (s2_move) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else begin
      s2_fresh <= s2_relookup;
    end
  end

  always_ff @(posedge clk) begin
    if (host_take) begin
      s2_retry <= 1'b0;
      s2_entry <= free_entry;
      s2_write <= request_write;
      s2_member <= request_member;
      s2_group <= request_group;
      s2_error <= request_error;
      s2_same_line <= same_line;
    end else if (retry_take) begin
      s2_retry <= 1'b1;
      s2_entry <= retry_entry;
      s2_write <= 1'b0;
      s2_member <= retry_member;
      s2_group <= retry_group;
      s2_error <= 1'b0;
      s2_same_line <= '0;
    end
  end

  // cycle 3, location and hazards
  logic       location_fast;
  logic [1:0] location_bank;
  logic       on_line;
  logic       line_b;
  logic       line_out;
  logic       line_fast;
  logic       single_exchange;

  assign location_fast = s3_member == s3_tag;
  assign location_bank = s3_member == 2'd0 ? s3_tag : s3_member;
  assign probe_valid = s2_valid && !s2_error;
  assign probe_group = s2_group;
  assign held_valid = s3_valid && s3_swapping;
  assign held_slot = s3_slot;
  assign on_line = s3_member == s3_a_member || s3_member == s3_b_member;
  assign line_b = s3_member == s3_b_member;
  assign line_out = line_b ? probe_b_out : probe_a_out;
  assign line_fast = line_b ? probe_b_fast : probe_a_fast;
  assign single_exchange = s3_tag == 2'd0 || s3_member == 2'd0;

  // writes waiting to merge
  // a write to a swapping line whose older read still waits for its data leaves
  // cycle 3 with both beats and waits in a place, so that later requests go on.
  // writes of one line with no read of it between them share a place, younger
  // bytes over older ones, and places of one line merge in age order. a later read
  // of the line waits for them and closes them to further writes.
  logic [MERGE_WAIT_DEPTH-1:0]                       wait_valid;
  logic [MERGE_WAIT_DEPTH-1:0]                       wait_open;
  logic [MERGE_WAIT_DEPTH-1:0][3:0]                  wait_slot;
  logic [MERGE_WAIT_DEPTH-1:0]                       wait_line;
  logic [MERGE_WAIT_DEPTH-1:0][TRACKER_DEPTH-1:0]    wait_older;
  logic [MERGE_WAIT_DEPTH-1:0][TRACKER_DEPTH-1:0]    wait_entries;
  logic [MERGE_WAIT_DEPTH-1:0][MERGE_WAIT_DEPTH-1:0] wait_ahead;
  logic [MERGE_WAIT_DEPTH-1:0]                       wait_second;
  logic [MERGE_WAIT_DEPTH-1:0][255:0]                wait_data0;
  logic [MERGE_WAIT_DEPTH-1:0][31:0]                 wait_mask0;
  logic [MERGE_WAIT_DEPTH-1:0][255:0]                wait_data1;
  logic [MERGE_WAIT_DEPTH-1:0][31:0]                 wait_mask1;

  logic [MERGE_WAIT_DEPTH-1:0] wait_on_line;
  logic [MERGE_WAIT_DEPTH-1:0] wait_joinable;
  logic [MERGE_WAIT_DEPTH-1:0] wait_free;
  logic [MERGE_WAIT_DEPTH-1:0] wait_target;
  logic [MERGE_WAIT_DEPTH-1:0] wait_ready;
  logic [MERGE_WAIT_DEPTH-1:0] wait_done;
  logic [MERGE_WAIT_DEPTH-1:0] wait_load;
  logic [MERGE_WAIT_DEPTH-1:0] wait_new;
  logic [MERGE_WAIT_DEPTH-1:0] wait_close;
  logic [MERGE_WAIT_DEPTH-1:0] wait_pick;
  logic [MERGE_WAIT_DEPTH-1:0] wait_candidates;
  logic                        wait_join;
  logic                        wait_room;
  logic                        wait_first;
  logic                        wait_merging;
  logic                        wait_merge;
  logic                        wait_take;
  logic                        read_waits;
  logic                        s3_merge_want;

  // the write on its second beat merges in this cycle whatever else happens,
  // so cycle 3 counts it as gone
  always_comb begin
    for (int k = 0; k < MERGE_WAIT_DEPTH; k++) begin
      wait_on_line[k] = wait_valid[k] && !wait_second[k] && wait_slot[k] == s3_slot && wait_line[k] == line_b;
      wait_joinable[k] = wait_on_line[k] && wait_open[k] && !wait_pick[k];
      wait_ready[k] = wait_valid[k] && wait_older[k] == '0 && wait_ahead[k] == '0;
      wait_done[k] = wait_second[k] && merge_grant;
    end
    wait_join = wait_joinable != '0;
    wait_room = wait_valid != '1;
    wait_free = ~wait_valid & (wait_valid + 1'b1);
    wait_target = wait_join ? wait_joinable : wait_free;
    wait_load = wait_take ? wait_target : '0;
    wait_new = wait_join ? '0 : wait_load;
    wait_close = read_waits || wait_new != '0 ? wait_on_line : '0;
    wait_merging = wait_second != '0;
    wait_first = !wait_merging && !s3_merge_second && wait_pick != '0;
    wait_merge = wait_merging || wait_first;
    wait_candidates = wait_ready & ~wait_done;
  end

  // the place to merge is chosen a cycle ahead, among those ready then, and kept
  // for its second beat. a ready place stays ready until it merges.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_pick <= '0;
    else if (!wait_first)
      wait_pick <= wait_candidates & ~(wait_candidates - 1'b1);
  end

  // outcome of the request in cycle 3
  logic          want_push;
  logic          want_fast;
  logic          push_granted;
  logic          done_now;
  logic          start_now;
  logic          start_on_grant;
  logic          waits_for_line;
  logic [2:0]    next_state;
  logic          next_buffer;
  logic          next_error;
  logic [3:0]    next_slot;
  logic          next_line;
  logic          defer_set;
  logic          defer_clear;
  logic          defer_any;
  logic [MERGE_WAIT_DEPTH-1:0] next_wait_for;

  assign push_granted = want_fast ? fast_grant : slow_grant;

  always_comb begin
    done_now = 1'b0;
    want_push = 1'b0;
    want_fast = 1'b0;
    push_addr = fast_address(s3_group);
    start_now = 1'b0;
    start_on_grant = 1'b0;
    waits_for_line = 1'b0;
    s3_merge_want = 1'b0;
    wait_take = 1'b0;
    read_waits = 1'b0;
    next_wait_for = '0;
    next_state = ENTRY_TIER;
    next_buffer = 1'b0;
    next_error = 1'b0;
    next_slot = s3_slot;
    next_line = line_b;
    defer_set = 1'b0;
    defer_clear = 1'b0;
    defer_any = 1'b0;

    if (s3_valid && (s3_retry || !s3_write || data_ready)) begin
      if (s3_error) begin
        done_now = 1'b1;
        next_state = ENTRY_ANSWER;
        next_error = 1'b1;
      end else if (!s3_hit) begin
        // a miss waits for its fill, and a deferred swap whose word has gone is dropped
        if (s3_retry) begin
          done_now = 1'b1;
          defer_clear = 1'b1;
        end
      end else if (s3_swapping) begin
        if (s3_retry) begin
          done_now = 1'b1;
          defer_set = 1'b1;
        end else if (on_line && !line_out) begin
          if (!s3_write) begin
            done_now = 1'b1;
            next_state = probe_complete[line_b] && wait_on_line == '0 ? ENTRY_ANSWER : ENTRY_BUFFER;
            next_error = probe_complete[line_b] && probe_error[line_b];
            next_buffer = 1'b1;
            next_wait_for = wait_on_line;
            read_waits = 1'b1;
          end else if (s3_older_reader || wait_on_line != '0) begin
            // never all taken here, since a place that is not ready is kept by an
            // unanswered read and a write of its own, and at most two are ready
            if (wait_join || wait_room) begin
              done_now = 1'b1;
              next_state = ENTRY_MERGE;
              wait_take = 1'b1;
            end
          end else begin
            s3_merge_want = 1'b1;
            if (s3_merge_second && merge_grant) begin
              done_now = 1'b1;
              next_state = ENTRY_ANSWER;
            end
          end
        end else begin
          want_push = 1'b1;
          want_fast = on_line && line_fast;
          push_addr = want_fast ? fast_address(s3_group) : slow_address(on_line ? s3_bank : s3_member, s3_group);
          defer_set = !on_line && !s3_write;
        end
      end else if (s3_retry) begin
        done_now = 1'b1;
        if (location_fast) begin
          defer_clear = 1'b1;
        end else if (slot_available) begin
          start_now = 1'b1;
          defer_clear = 1'b1;
        end else begin
          defer_set = 1'b1;
          defer_any = 1'b1;
        end
      end else if (!s3_write && !location_fast && slot_available && single_exchange) begin
        // the read is answered by line A of its own swap as it arrives
        done_now = 1'b1;
        start_now = 1'b1;
        waits_for_line = 1'b1;
        next_state = ENTRY_BUFFER;
        next_buffer = 1'b1;
        next_slot = free_slot;
        next_line = 1'b0;
      end else begin
        want_push = 1'b1;
        want_fast = location_fast;
        push_addr = location_fast ? fast_address(s3_group) : slow_address(location_bank, s3_group);
        // restore and promote answer the read from its slow slot at once
        start_on_grant = !s3_write && !location_fast && slot_available;
        defer_set = !s3_write && !location_fast && !slot_available;
        defer_any = 1'b1;
      end
    end
  end

  assign s3_done = done_now || (want_push && push_granted);
  assign start = start_now || (start_on_grant && push_granted);

  assign fast_push = want_push && want_fast;
  assign slow_push = want_push && !want_fast;
  assign push_write = s3_write;
  assign push_tag = {1'b0, 7'(s3_entry)};
  assign push_data0 = data_beat0;
  assign push_mask0 = data_mask0;
  assign push_data1 = data_beat1;
  assign push_mask1 = data_mask1;
  assign data_take = s3_done && !s3_retry;

  assign start_group = s3_group;
  assign start_way = s3_way;
  assign start_member = s3_member;
  assign start_tag = s3_tag;
  assign start_waiting = waits_for_line;
  assign start_entry = s3_entry;

  // the merge port goes to a waiting write first, except between the two beats of cycle 3's own merge
  logic [3:0]   picked_slot;
  logic         picked_line;
  logic [255:0] picked_data0;
  logic [31:0]  picked_mask0;
  logic [255:0] picked_data1;
  logic [31:0]  picked_mask1;

  always_comb begin
    picked_slot = '0;
    picked_line = 1'b0;
    picked_data0 = '0;
    picked_mask0 = '0;
    picked_data1 = '0;
    picked_mask1 = '0;
    for (int k = 0; k < MERGE_WAIT_DEPTH; k++) begin
      if (wait_pick[k]) begin
        picked_slot |= wait_slot[k];
        picked_line |= wait_line[k];
        picked_data0 |= wait_data0[k];
        picked_mask0 |= wait_mask0[k];
        picked_data1 |= wait_data1[k];
        picked_mask1 |= wait_mask1[k];
      end
    end
  end

  assign merge_valid = wait_merge || s3_merge_want;
  assign merge_slot = wait_merge ? picked_slot : s3_slot;
  assign merge_line = wait_merge ? picked_line : line_b;
  assign merge_beat = wait_merge ? wait_merging : s3_merge_second;

  always_comb begin
    if (wait_merge) begin
      merge_data = wait_merging ? picked_data1 : picked_data0;
      merge_mask = wait_merging ? picked_mask1 : picked_mask0;
    end else begin
      merge_data = s3_merge_second ? data_beat1 : data_beat0;
      merge_mask = s3_merge_second ? data_mask1 : data_mask0;
    end
  end

  // slots held by waiting writes, registered from the places' next state
  logic [SLOT_COUNT-1:0] merge_waiting_next;

  always_comb begin
    merge_waiting_next = '0;
    for (int k = 0; k < MERGE_WAIT_DEPTH; k++) begin
      if (wait_new[k])
        merge_waiting_next[s3_slot] = 1'b1;
      else if (wait_valid[k] && !wait_done[k])
        merge_waiting_next[wait_slot[k]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_waiting <= '0;
    else
      merge_waiting <= merge_waiting_next;
  end

  // waiting writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_open <= '0;
      wait_second <= '0;
    end else begin
      for (int k = 0; k < MERGE_WAIT_DEPTH; k++) begin
        if (wait_new[k]) begin
          wait_valid[k] <= 1'b1;
          wait_open[k] <= 1'b1;
          wait_second[k] <= 1'b0;
        end else begin
          if (wait_close[k] || wait_pick[k])
            wait_open[k] <= 1'b0;
          if (wait_done[k]) begin
            wait_valid[k] <= 1'b0;
            wait_second[k] <= 1'b0;
          end else if (wait_first && wait_pick[k]) begin
            wait_second[k] <= 1'b1;
          end
        end
      end
    end
  end

  // place data, a clock gate to each byte column of a beat, so that a write that
  // joins a place loads only its own bytes. the places see write data only while
  // a write to a swapping line is in cycle 3.
  logic         wait_feed;
  logic [255:0] wait_in_data0;
  logic [31:0]  wait_in_mask0;
  logic [255:0] wait_in_data1;
  logic [31:0]  wait_in_mask1;

  assign wait_feed = s3_valid && s3_write && s3_swapping;
  assign wait_in_data0 = data_beat0 & {256{wait_feed}};
  assign wait_in_mask0 = data_mask0 & {32{wait_feed}};
  assign wait_in_data1 = data_beat1 & {256{wait_feed}};
  assign wait_in_mask1 = data_mask1 & {32{wait_feed}};

  // a place's registers load through clock gates, since places are rarely taken:
  // its slot, line and entries as a write enters it, its older readers and the
  // places ahead of it while it is taken, and its bytes and their masks by byte
  // column, each gate near its own registers. a write that takes a new place
  // loads every byte column, and a byte that it does not write gets a clear mask
  // bit, so that a column whose mask bit is set holds a written byte.
  for (genvar k = 0; k < MERGE_WAIT_DEPTH; k++) begin : g_wait_data
    logic        place_clock;
    logic        busy_clock;
    logic [31:0] data0_clock;
    logic [31:0] data1_clock;

    rse_icg u_place_gate (
      .clk         (clk),
      .enable      (wait_load[k]),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    rse_icg u_busy_gate (
      .clk         (clk),
      .enable      (wait_valid[k] || wait_new[k]),
      .test_enable (scan_en),
      .gated_clk   (busy_clock)
    );

    // a write that joins a place is of the place's slot and line
    always_ff @(posedge place_clock) begin
      wait_slot[k] <= s3_slot;
      wait_line[k] <= line_b;
      wait_entries[k] <= (wait_new[k] ? '0 : wait_entries[k]) | (TRACKER_DEPTH'(1) << s3_entry);
    end

    // the older readers only leave the set, and an entry that leaves is not taken
    // back into it when it is reused. a write that joins a place has no older
    // reader outside its set. a free place's sets are not read.
    always_ff @(posedge busy_clock) begin
      if (wait_new[k]) begin
        wait_older[k] <= s3_same_line & reader_waiting;
        wait_ahead[k] <= wait_on_line;
      end else begin
        wait_older[k] <= wait_older[k] & reader_waiting;
        wait_ahead[k] <= wait_ahead[k] & ~wait_done;
      end
    end

    rse_icg u_data0_gate [31:0] (
      .clk         (clk),
      .enable      ({32{wait_load[k]}} & (wait_in_mask0 | {32{wait_new[k]}})),
      .test_enable (scan_en),
      .gated_clk   (data0_clock)
    );

    rse_icg u_data1_gate [31:0] (
      .clk         (clk),
      .enable      ({32{wait_load[k]}} & (wait_in_mask1 | {32{wait_new[k]}})),
      .test_enable (scan_en),
      .gated_clk   (data1_clock)
    );

    for (genvar b = 0; b < 32; b++) begin : g_byte
      always_ff @(posedge data0_clock[b]) begin
        wait_data0[k][8*b +: 8] <= wait_in_data0[8*b +: 8];
        wait_mask0[k][b] <= wait_in_mask0[b];
      end

      always_ff @(posedge data1_clock[b]) begin
        wait_data1[k][8*b +: 8] <= wait_in_data1[8*b +: 8];
        wait_mask1[k][b] <= wait_in_mask1[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_merge_second <= 1'b0;
    end else begin
      if (s2_move)
        s3_valid <= 1'b1;
      else if (s3_done)
        s3_valid <= 1'b0;
      if (s3_done)
        s3_merge_second <= 1'b0;
      else if (s3_merge_want && !wait_merge && merge_grant)
        s3_merge_second <= 1'b1;
    end
  end

  // older readers of the line, a cycle late
  // while a request sits in cycle 3 no younger entry can start waiting, so the set
  // only shrinks and the late copy only delays a merge. nothing starts waiting as
  // cycle 3 is entered.
  always_ff @(posedge clk) begin
    if (s2_move)
      s3_older_reader <= (s2_same_line & reader_waiting) != '0;
    else
      s3_older_reader <= (s3_same_line & reader_waiting) != '0;
  end

  // fields that load only as a request enters cycle 3
  logic s3_request_clock;
  logic s3_slot_clock;

  rse_icg u_s3_request_gate (
    .clk         (clk),
    .enable      (s2_move),
    .test_enable (scan_en),
    .gated_clk   (s3_request_clock)
  );

  rse_icg u_s3_slot_gate (
    .clk         (clk),
    .enable      (s2_move),
    .test_enable (scan_en),
    .gated_clk   (s3_slot_clock)
  );

  always_ff @(posedge s3_request_clock) begin
    s3_retry <= s2_retry;
    s3_entry <= s2_entry;
    s3_write <= s2_write;
    s3_member <= s2_member;
    s3_group <= s2_group;
  end

  always_ff @(posedge s3_slot_clock) begin
    s3_same_line <= s2_same_line;
    s3_swapping <= probe_match;
    s3_slot <= probe_slot;
    s3_a_member <= probe_a_member;
    s3_b_member <= probe_b_member;
    s3_bank <= probe_bank;
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      s3_error <= s2_error;
      s3_hit <= result_hit;
      s3_way <= result_way;
      s3_tag <= s2_result_tag;
    end else if (s3_valid) begin
      if (!s3_hit && fill_done) begin
        s3_error <= fill_error;
        s3_hit <= !fill_error;
        s3_tag <= fill_tag;
        s3_way <= fill_way;
      end
      if (broadcast_valid && s3_broadcast_match)
        s3_tag <= broadcast_tag;
    end
  end

  // answer slot and line
  // an entry in ENTRY_PIPE is read by nothing, so cycle 3 writes its answer
  // fields in every cycle and its state alone waits for the decision
  logic [TRACKER_DEPTH-1:0] answer_field_load;
  logic [TRACKER_DEPTH-1:0] answer_field_clock;

  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++)
      answer_field_load[i] = s3_valid && !s3_retry && s3_entry == EW'(i);
  end

  rse_icg u_answer_gate [TRACKER_DEPTH-1:0] (
    .clk         (clk),
    .enable      (answer_field_load),
    .test_enable (scan_en),
    .gated_clk   (answer_field_clock)
  );

  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_answer_field
    always_ff @(posedge answer_field_clock[i]) begin
      entry_slot[i] <= next_slot;
      entry_line[i] <= next_line;
    end
  end

  // a read of a line with writes waiting to merge is answered once the last of them has merged
  logic [TRACKER_DEPTH-1:0] writes_merged;

  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++)
      writes_merged[i] = (entry_wait_for[i] & ~wait_done) == '0;
  end

  // a deferred swap that is settled in the cycle of the last response beat frees the entry at once
  logic finish_parks;

  assign finish_parks = defer_code[finish_entry] && !(s3_done && s3_retry && defer_clear && s3_entry == finish_entry);

  // entry updates
  always_ff @(posedge clk) begin
    if (host_take) begin
      entry_host_tag[free_entry] <= request_tag;
      entry_write[free_entry] <= request_write;
      entry_member[free_entry] <= request_member;
      entry_group[free_entry] <= request_group;
    end
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (line_waiter[i])
        entry_error[i] <= line_done_error;
    end
    if (s3_valid && !s3_retry)
      entry_error[s3_entry] <= next_error;
  end

  // entry states, with the full indication registered from their next value
  logic [TRACKER_DEPTH-1:0][2:0] entry_state_next;
  logic [TRACKER_DEPTH-1:0]      entry_free_next;
  logic                          tracker_full;

  always_comb begin
    entry_state_next = entry_state;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (line_waiter[i] && writes_merged[i])
        entry_state_next[i] = ENTRY_ANSWER;
      if (entry_state[i] == ENTRY_BUFFER && entry_wait_for[i] != '0 && writes_merged[i])
        entry_state_next[i] = ENTRY_ANSWER;
    end
    if (host_take)
      entry_state_next[free_entry] = ENTRY_PIPE;
    if (s3_done && !s3_retry)
      entry_state_next[s3_entry] = next_state;
    if (s3_done && s3_retry && defer_clear && state_code[s3_entry] == ENTRY_PARKED)
      entry_state_next[s3_entry] = ENTRY_FREE;
    for (int k = 0; k < MERGE_WAIT_DEPTH; k++)
      for (int i = 0; i < TRACKER_DEPTH; i++)
        if (wait_done[k] && wait_entries[k][i])
          entry_state_next[i] = ENTRY_ANSWER;
    if (answer_take)
      entry_state_next[answer_entry] = ENTRY_SENDING;
    if (finish)
      entry_state_next[finish_entry] = finish_parks ? ENTRY_PARKED : ENTRY_FREE;
    for (int i = 0; i < TRACKER_DEPTH; i++)
      entry_free_next[i] = entry_state_next[i] == ENTRY_FREE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      tracker_full <= 1'b0;
    end else begin
      entry_state <= entry_state_next;
      tracker_full <= entry_free_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_buffer <= '0;
      entry_defer <= '0;
      entry_defer_any <= '0;
      entry_defer_slot <= '0;
      entry_retry_ready <= '0;
      entry_retrying <= '0;
      entry_wait_for <= '0;
    end else begin
      for (int i = 0; i < TRACKER_DEPTH; i++)
        entry_wait_for[i] <= entry_wait_for[i] & ~wait_done;
      if (s3_valid && !s3_retry)
        entry_wait_for[s3_entry] <= next_wait_for;

      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        if (entry_defer[i] && (entry_defer_any[i] ? slot_freed != '0 : slot_freed[entry_defer_slot[i]]))
          entry_retry_ready[i] <= 1'b1;
      end

      if (host_take) begin
        entry_defer[free_entry] <= 1'b0;
        entry_retrying[free_entry] <= 1'b0;
      end

      if (retry_take) begin
        entry_retrying[retry_entry] <= 1'b1;
        entry_retry_ready[retry_entry] <= 1'b0;
      end

      if (s3_valid && !s3_retry)
        entry_buffer[s3_entry] <= next_buffer;

      if (s3_done && defer_set) begin
        entry_defer[s3_entry] <= 1'b1;
        entry_defer_any[s3_entry] <= defer_any;
        entry_defer_slot[s3_entry] <= s3_slot;
        entry_retry_ready[s3_entry] <= 1'b0;
      end

      if (s3_done && s3_retry) begin
        entry_retrying[s3_entry] <= 1'b0;
        if (defer_clear) begin
          entry_defer[s3_entry] <= 1'b0;
        end
      end

    end
  end

  // answer candidates, rotating first choice
  // the answer is chosen a cycle ahead and offered from registers. an entry
  // leaves ENTRY_ANSWER only when it is taken, so the offer stays true, and
  // no offer follows a take, since the search still sees the taken entry.
  logic [EW-1:0] answer_pointer;
  logic [TRACKER_DEPTH-1:0] answer_ready;
  logic [TRACKER_DEPTH-1:0] answer_upper;
  logic          low_found;
  logic          high_found;
  logic [EW-1:0] answer_search_entry;

  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      answer_ready[i] = entry_state[i] == ENTRY_ANSWER;
      answer_upper[i] = answer_ready[i] && EW'(i) >= answer_pointer;
    end
    low_found = answer_ready != '0;
    high_found = answer_upper != '0;
    answer_search_entry = EW'(lowest_set(64'(high_found ? answer_upper : answer_ready)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_pointer <= '0;
    end else begin
      answer_valid <= low_found && !answer_take;
      if (answer_take)
        answer_pointer <= answer_entry == EW'(TRACKER_DEPTH - 1) ? '0 : answer_entry + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    answer_entry <= answer_search_entry;
    answer_error <= error_code[answer_search_entry];
    answer_buffer <= buffer_code[answer_search_entry];
    answer_slot <= slot_code[answer_search_entry];
    answer_line <= line_code[answer_search_entry];
  end

  assign idle = entry_free == '1 && !s2_valid && !s3_valid;

  // a request waits at the queue head with every entry taken, whatever else holds it
  assign request_held_full = request_valid && tracker_full;

endmodule
