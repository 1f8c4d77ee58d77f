module rse_swap
  import rse_pkg::*;
#(
  parameter int ISSUE_DEPTH = 4,
  parameter int TRACKER_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // group of the request in cycle 2, and the slot found for the request in cycle 3
  input  logic         probe_valid,
  input  logic [27:0]  probe_group,
  output logic         probe_match,
  output logic [3:0]   probe_slot,
  input  logic         held_valid,
  input  logic [3:0]   held_slot,
  input  logic [SLOT_COUNT-1:0] merge_waiting,
  output logic [1:0]   probe_a_member,
  output logic [1:0]   probe_b_member,
  output logic         probe_a_out,
  output logic         probe_b_out,
  output logic         probe_a_fast,
  output logic         probe_b_fast,
  output logic [1:0]   probe_bank,
  output logic [1:0]   probe_complete,
  output logic [1:0]   probe_error,
  output logic         slot_available,
  output logic [3:0]   free_slot,

  input  logic         start,
  input  logic [27:0]  start_group,
  input  logic [1:0]   start_way,
  input  logic [1:0]   start_member,
  input  logic [1:0]   start_tag,
  input  logic         start_waiting,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] start_entry,

  // host writes merged into a line
  input  logic         merge_valid,
  input  logic [3:0]   merge_slot,
  input  logic         merge_line,
  input  logic         merge_beat,
  input  logic [255:0] merge_data,
  input  logic [31:0]  merge_mask,
  output logic         merge_grant,

  // swap read data from the tiers
  input  logic         fast_data_valid,
  input  logic [3:0]   fast_data_slot,
  input  logic         fast_data_beat,
  input  logic         fast_data_error,
  input  logic [255:0] fast_data,
  output logic         fast_data_grant,
  output logic         slow_forward,
  output logic [$clog2(TRACKER_DEPTH)-1:0] slow_forward_entry,
  input  logic         slow_data_valid,
  input  logic [3:0]   slow_data_slot,
  input  logic         slow_data_beat,
  input  logic         slow_data_error,
  input  logic [255:0] slow_data,
  output logic         slow_data_grant,

  // write completions
  input  logic         fast_write_done,
  input  logic [3:0]   fast_write_slot,
  input  logic         slow_write_done,
  input  logic [3:0]   slow_write_slot,
  input  logic         tag_write_done,
  input  logic [3:0]   tag_write_slot,

  // buffer reads that answer host reads
  input  logic         answer_request,
  input  logic [3:0]   answer_slot,
  input  logic         answer_line,
  output logic         answer_grant,
  output logic         answer_data_valid,

  // tag update in the remap cache
  output logic         update_valid,
  output logic [3:0]   update_slot,
  output logic [27:0]  update_group,
  output logic [7:0]   update_set,
  output logic [1:0]   update_way,
  output logic [1:0]   update_tag,
  input  logic         update_ready,
  input  logic         update_done,
  input  logic [3:0]   update_done_slot,

  // swap commands
  output logic         fast_push,
  output logic         fast_push_write,
  output logic [39:0]  fast_push_addr,
  output logic [7:0]   fast_push_tag,
  output logic [31:0]  fast_push_mask0,
  output logic [31:0]  fast_push_mask1,
  input  logic         fast_push_grant,
  input  logic [$clog2(ISSUE_DEPTH)-1:0] fast_push_entry,
  output logic         slow_push,
  output logic         slow_push_write,
  output logic [39:0]  slow_push_addr,
  output logic [7:0]   slow_push_tag,
  output logic [31:0]  slow_push_mask0,
  output logic [31:0]  slow_push_mask1,
  input  logic         slow_push_grant,
  input  logic [$clog2(ISSUE_DEPTH)-1:0] slow_push_entry,
  output logic         fast_fill_valid,
  output logic         slow_fill_valid,
  output logic [$clog2(ISSUE_DEPTH)-1:0] fill_entry,
  output logic         fill_beat,

  // line buffer
  output logic         buffer_write_enable,
  output logic [5:0]   buffer_write_address,
  output logic [255:0] buffer_write_data,
  output logic [255:0] buffer_write_mask,
  output logic         buffer_read_enable,
  output logic [5:0]   buffer_read_address,

  // state seen by the tracker and the remap cache
  input  logic [SLOT_COUNT-1:0] slot_referenced,
  output logic         line_done,
  output logic [3:0]   line_done_slot,
  output logic         line_done_line,
  output logic         line_done_error,
  output logic [SLOT_COUNT-1:0] slot_freed,
  output logic [SLOT_COUNT-1:0] pin_valid,
  output logic [SLOT_COUNT-1:0][7:0] pin_set,
  output logic [SLOT_COUNT-1:0][1:0] pin_way,

  output logic         count_swap,
  output logic         idle
);

  localparam int IW = $clog2(ISSUE_DEPTH);
  localparam int EW = $clog2(TRACKER_DEPTH);

  localparam logic [2:0] SLOT_READ = 3'd0;
  localparam logic [2:0] SLOT_DATA = 3'd1;
  localparam logic [2:0] SLOT_TAG = 3'd2;
  localparam logic [2:0] SLOT_OUT = 3'd3;
  localparam logic [2:0] SLOT_DONE = 3'd4;

  logic [SLOT_COUNT-1:0]        active;
  logic [SLOT_COUNT-1:0][2:0]   state;
  logic [SLOT_COUNT-1:0][27:0]  group;
  logic [SLOT_COUNT-1:0][1:0]   way;
  logic [SLOT_COUNT-1:0][1:0]   a_member;
  logic [SLOT_COUNT-1:0][1:0]   b_member;
  logic [SLOT_COUNT-1:0][1:0]   bank;
  logic [SLOT_COUNT-1:0][1:0]   new_tag;
  logic [SLOT_COUNT-1:0]        promote;
  logic [SLOT_COUNT-1:0][1:0]   promote_member;
  logic [SLOT_COUNT-1:0]        failed;
  logic [SLOT_COUNT-1:0][1:0]   read_pushed;
  logic [SLOT_COUNT-1:0][1:0]   beat0_seen;
  logic [SLOT_COUNT-1:0][1:0]   beat1_seen;
  logic [SLOT_COUNT-1:0][1:0]   read_error;
  logic [SLOT_COUNT-1:0][1:0]   merged;
  logic [SLOT_COUNT-1:0][1:0]   written_out;
  logic [SLOT_COUNT-1:0][1:0][63:0] merge_bytes;
  logic [SLOT_COUNT-1:0]        fast_write_wait;
  logic [SLOT_COUNT-1:0]        slow_write_wait;
  logic [SLOT_COUNT-1:0]        tag_write_wait;
  logic [SLOT_COUNT-1:0]        trigger_waiting;
  logic [SLOT_COUNT-1:0][EW-1:0] trigger_entry;

  // line A is index 0 and line B index 1 in every per-line pair below
  logic [SLOT_COUNT-1:0]        touched;
  logic [SLOT_COUNT-1:0][1:0]   complete;

  // a slot found by the request in cycle 2 neither frees nor turns to its
  // promote until that request has left cycle 3, so the slot registered in
  // cycle 2 still serves its group in cycle 3, and while the request is in
  // cycle 3 the slot's lines and write-out state stay as it sees them
  logic [SLOT_COUNT-1:0] probed;
  logic [SLOT_COUNT-1:0] held;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      probed[s] = probe_valid && active[s] && group[s] == probe_group;
      held[s] = (held_valid && held_slot == 4'(s)) || merge_waiting[s];
      touched[s] = probed[s] || held[s];
      complete[s] = beat0_seen[s] & beat1_seen[s];
    end
  end

  // a group has one slot at most, so the probe is one-hot. the members and
  // bank of a probed or held slot cannot change, and cycle 3 keeps them.
  always_comb begin
    probe_match = 1'b0;
    probe_slot = '0;
    probe_a_member = '0;
    probe_b_member = '0;
    probe_bank = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (probed[s]) begin
        probe_match = 1'b1;
        probe_slot = probe_slot | 4'(s);
        probe_a_member = probe_a_member | a_member[s];
        probe_b_member = probe_b_member | b_member[s];
        probe_bank = probe_bank | bank[s];
      end
    end
    probe_a_out = written_out[held_slot][0];
    probe_b_out = written_out[held_slot][1];
    probe_a_fast = !failed[held_slot];
    probe_b_fast = failed[held_slot];
    probe_complete = complete[held_slot];
    probe_error = read_error[held_slot];
  end

  always_comb begin
    slot_available = 1'b0;
    free_slot = '0;
    for (int s = SLOT_COUNT - 1; s >= 0; s--) begin
      if (!active[s]) begin
        slot_available = 1'b1;
        free_slot = 4'(s);
      end
    end
  end

  // the read that started a swap takes line A as it arrives
  assign slow_forward = trigger_waiting[slow_data_slot];
  assign slow_forward_entry = trigger_entry[slow_data_slot];

  // a free slot takes the offered swap's fields in every cycle, and a start
  // only sets active, which keeps the late start decision off the wide slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_waiting <= '0;
    end else begin
      if (slow_data_grant && slow_data_beat)
        trigger_waiting[slow_data_slot] <= 1'b0;
      for (int s = 0; s < SLOT_COUNT; s++)
        if (!active[s])
          trigger_waiting[s] <= start_waiting;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOT_COUNT; s++)
      if (!active[s])
        trigger_entry[s] <= start_entry;
  end

  // line buffer write port, merges before tier data
  logic       tier_write;
  logic       tier_from_fast;
  logic [3:0] tier_slot;
  logic       tier_line;
  logic       tier_beat;

  assign merge_grant = merge_valid;
  assign fast_data_grant = fast_data_valid && !merge_valid;
  assign slow_data_grant = slow_data_valid && !merge_valid && !fast_data_valid;
  assign tier_write = fast_data_grant || slow_data_grant;
  assign tier_from_fast = fast_data_grant;
  assign tier_slot = tier_from_fast ? fast_data_slot : slow_data_slot;
  assign tier_line = tier_from_fast;
  assign tier_beat = tier_from_fast ? fast_data_beat : slow_data_beat;

  // tier data keeps the merged bytes, and both ports' masks are found before
  // the late choice between them
  logic [31:0] fast_kept;
  logic [31:0] slow_kept;
  logic [31:0] kept;

  assign fast_kept = fast_data_beat ? merge_bytes[fast_data_slot][1][63:32] : merge_bytes[fast_data_slot][1][31:0];
  assign slow_kept = slow_data_beat ? merge_bytes[slow_data_slot][0][63:32] : merge_bytes[slow_data_slot][0][31:0];
  assign kept = tier_from_fast ? fast_kept : slow_kept;

  always_comb begin
    buffer_write_enable = rst_n && (merge_valid || tier_write);
    if (merge_valid) begin
      buffer_write_address = {merge_slot, merge_line, merge_beat};
      buffer_write_data = merge_data;
      for (int b = 0; b < 32; b++)
        buffer_write_mask[8*b +: 8] = {8{merge_mask[b]}};
    end else begin
      buffer_write_address = {tier_slot, tier_line, tier_beat};
      buffer_write_data = tier_from_fast ? fast_data : slow_data;
      for (int b = 0; b < 32; b++)
        buffer_write_mask[8*b +: 8] = {8{~kept[b]}};
    end
  end

  // write-out and answer reads share the line buffer read port, two beats each
  logic         read_second;
  logic [5:0]   read_second_address;
  logic         write_out_start;
  logic [3:0]   write_out_slot;
  logic         write_out_line;
  logic         write_out_fast;
  logic         write_out_candidate;
  logic [3:0]   candidate_slot;
  logic         candidate_line;

  logic [3:0] read_slot_fast;
  logic       read_candidate_fast;
  logic [3:0] read_slot_slow;
  logic       read_candidate_slow;
  logic       fast_read_start;
  logic       slow_read_start;

  // the next write-out and reads are chosen a cycle ahead, which keeps the
  // search over the slots off the command address. a chosen line stays
  // eligible until its command is taken, and no choice follows a take, since
  // the search still sees the line that was taken.
  logic [2*SLOT_COUNT-1:0] write_out_ready;
  logic [SLOT_COUNT-1:0]   fast_read_ready;
  logic [SLOT_COUNT-1:0]   slow_read_ready;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      for (int l = 0; l < 2; l++)
        write_out_ready[2*s+l] = active[s] && state[s] == SLOT_OUT && !written_out[s][l] && (!failed[s] || merged[s][l]);
      fast_read_ready[s] = active[s] && state[s] == SLOT_READ && !read_pushed[s][1];
      slow_read_ready[s] = active[s] && state[s] == SLOT_READ && !read_pushed[s][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out_candidate <= 1'b0;
      read_candidate_fast <= 1'b0;
      read_candidate_slow <= 1'b0;
    end else begin
      write_out_candidate <= write_out_ready != '0 && !write_out_start;
      read_candidate_fast <= fast_read_ready != '0 && !fast_read_start;
      read_candidate_slow <= slow_read_ready != '0 && !slow_read_start;
    end
  end

  always_ff @(posedge clk) begin
    {candidate_slot, candidate_line} <= 5'(lowest_set(64'(write_out_ready)));
    read_slot_fast <= 4'(lowest_set(64'(fast_read_ready)));
    read_slot_slow <= 4'(lowest_set(64'(slow_read_ready)));
  end

  // a line goes to the fast slot when it is A of a good exchange or B of a failed one
  assign write_out_slot = candidate_slot;
  assign write_out_line = candidate_line;
  assign write_out_fast = candidate_line == failed[candidate_slot];

  logic write_out_try;
  logic fast_write_try;
  logic slow_write_try;
  logic write_out_line_mask_sel;
  logic [63:0] write_back_mask;

  // the slot held by cycle 3 is passed over after the choice, which keeps the
  // tracker's slot off the write-out address at the cost of a wait
  assign write_out_try = write_out_candidate && !read_second && !held[write_out_slot];
  assign fast_write_try = write_out_try && write_out_fast;
  assign slow_write_try = write_out_try && !write_out_fast;
  assign write_back_mask = merge_bytes[write_out_slot][write_out_line];
  assign write_out_line_mask_sel = failed[write_out_slot];

  always_comb begin
    fast_push = fast_write_try || read_candidate_fast;
    fast_push_write = fast_write_try;
    fast_push_addr = fast_address(fast_write_try ? group[write_out_slot] : group[read_slot_fast]);
    fast_push_tag = fast_write_try ? {TAG_SWAP_WRITE, write_out_slot} : {TAG_SWAP_READ, read_slot_fast};
    fast_push_mask0 = write_out_line_mask_sel ? write_back_mask[31:0] : '1;
    fast_push_mask1 = write_out_line_mask_sel ? write_back_mask[63:32] : '1;
    slow_push = slow_write_try || read_candidate_slow;
    slow_push_write = slow_write_try;
    slow_push_addr = slow_write_try ? slow_address(bank[write_out_slot], group[write_out_slot]) : slow_address(bank[read_slot_slow], group[read_slot_slow]);
    slow_push_tag = slow_write_try ? {TAG_SWAP_WRITE, write_out_slot} : {TAG_SWAP_READ, read_slot_slow};
    slow_push_mask0 = write_out_line_mask_sel ? write_back_mask[31:0] : '1;
    slow_push_mask1 = write_out_line_mask_sel ? write_back_mask[63:32] : '1;
  end

  assign write_out_start = (fast_write_try && fast_push_grant) || (slow_write_try && slow_push_grant);
  assign fast_read_start = read_candidate_fast && !fast_write_try && fast_push_grant;
  assign slow_read_start = read_candidate_slow && !slow_write_try && slow_push_grant;
  assign answer_grant = answer_request && !read_second && !write_out_start;

  // read pipeline, data of a read comes back the next cycle
  logic          pipe_valid;
  logic          pipe_answer;
  logic          pipe_fast;
  logic [IW-1:0] pipe_entry;
  logic          pipe_beat;
  logic          second_answer;
  logic          second_fast;
  logic [IW-1:0] second_entry;

  assign buffer_read_enable = rst_n && (read_second || write_out_start || answer_grant);

  always_comb begin
    if (read_second)
      buffer_read_address = read_second_address;
    else if (write_out_start)
      buffer_read_address = {write_out_slot, write_out_line, 1'b0};
    else
      buffer_read_address = {answer_slot, answer_line, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      pipe_valid <= 1'b0;
    end else begin
      read_second <= write_out_start || answer_grant;
      pipe_valid <= buffer_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_out_start || answer_grant) begin
      read_second_address <= {buffer_read_address[5:1], 1'b1};
      second_answer <= answer_grant;
      second_fast <= write_out_fast;
      second_entry <= write_out_fast ? fast_push_entry : slow_push_entry;
    end
    if (read_second) begin
      pipe_answer <= second_answer;
      pipe_fast <= second_fast;
      pipe_entry <= second_entry;
      pipe_beat <= 1'b1;
    end else begin
      pipe_answer <= answer_grant;
      pipe_fast <= write_out_fast;
      pipe_entry <= write_out_fast ? fast_push_entry : slow_push_entry;
      pipe_beat <= 1'b0;
    end
  end

  assign answer_data_valid = pipe_valid && pipe_answer;
  assign fast_fill_valid = pipe_valid && !pipe_answer && pipe_fast;
  assign slow_fill_valid = pipe_valid && !pipe_answer && !pipe_fast;
  assign fill_entry = pipe_entry;
  assign fill_beat = pipe_beat;

  // tag updates go to the remap cache one at a time
  logic       update_busy;

  always_comb begin
    update_valid = 1'b0;
    update_slot = '0;
    for (int s = SLOT_COUNT - 1; s >= 0; s--) begin
      if (active[s] && state[s] == SLOT_TAG && !update_busy) begin
        update_valid = 1'b1;
        update_slot = 4'(s);
      end
    end
    update_group = group[update_slot];
    update_set = group[update_slot][12:5];
    update_way = way[update_slot];
    update_tag = new_tag[update_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_busy <= 1'b0;
    else if (update_valid && update_ready)
      update_busy <= 1'b1;
    else if (update_done)
      update_busy <= 1'b0;
  end

  // slot state
  logic [SLOT_COUNT-1:0] finish;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++)
      finish[s] = active[s] && state[s] == SLOT_DONE && !fast_write_wait[s] && !slow_write_wait[s] && !tag_write_wait[s] && !slot_referenced[s] && !touched[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      slot_freed <= '0;
      count_swap <= 1'b0;
    end else begin
      slot_freed <= '0;
      count_swap <= start;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (finish[s] && (!promote[s] || failed[s])) begin
          active[s] <= 1'b0;
          slot_freed[s] <= 1'b1;
        end
      end
      if (start)
        active[free_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      group <= '0;
      way <= '0;
      a_member <= '0;
      b_member <= '0;
      bank <= '0;
      new_tag <= '0;
      promote <= '0;
      promote_member <= '0;
      failed <= '0;
      read_pushed <= '0;
      beat0_seen <= '0;
      beat1_seen <= '0;
      read_error <= '0;
      merged <= '0;
      written_out <= '0;
      fast_write_wait <= '0;
      slow_write_wait <= '0;
      tag_write_wait <= '0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        // restore done, promote the read member
        if (finish[s] && promote[s] && !failed[s]) begin
          state[s] <= SLOT_READ;
          a_member[s] <= promote_member[s];
          b_member[s] <= 2'd0;
          bank[s] <= promote_member[s];
          new_tag[s] <= promote_member[s];
          promote[s] <= 1'b0;
          read_pushed[s] <= '0;
          beat0_seen[s] <= '0;
          beat1_seen[s] <= '0;
          read_error[s] <= '0;
          merged[s] <= '0;
          written_out[s] <= '0;
        end

        if (active[s] && state[s] == SLOT_READ && read_pushed[s] == 2'b11)
          state[s] <= SLOT_DATA;

        if (active[s] && state[s] == SLOT_DATA && complete[s] == 2'b11) begin
          if (read_error[s] == 2'b00) begin
            state[s] <= SLOT_TAG;
          end else if (!held[s]) begin
            state[s] <= SLOT_OUT;
            failed[s] <= 1'b1;
            written_out[s] <= ~merged[s];
          end
        end

        if (active[s] && state[s] == SLOT_TAG && update_done && update_done_slot == 4'(s)) begin
          state[s] <= SLOT_OUT;
          tag_write_wait[s] <= 1'b1;
        end

        if (active[s] && state[s] == SLOT_OUT && written_out[s] == 2'b11)
          state[s] <= SLOT_DONE;

        if (fast_write_done && fast_write_slot == 4'(s))
          fast_write_wait[s] <= 1'b0;
        if (slow_write_done && slow_write_slot == 4'(s))
          slow_write_wait[s] <= 1'b0;
        if (tag_write_done && tag_write_slot == 4'(s))
          tag_write_wait[s] <= 1'b0;
      end

      if (fast_read_start)
        read_pushed[read_slot_fast][1] <= 1'b1;
      if (slow_read_start)
        read_pushed[read_slot_slow][0] <= 1'b1;

      if (write_out_start) begin
        written_out[write_out_slot][write_out_line] <= 1'b1;
        if (write_out_fast)
          fast_write_wait[write_out_slot] <= 1'b1;
        else
          slow_write_wait[write_out_slot] <= 1'b1;
      end

      if (tier_write) begin
        if (tier_beat)
          beat1_seen[tier_slot][tier_line] <= 1'b1;
        else
          beat0_seen[tier_slot][tier_line] <= 1'b1;
        if (tier_from_fast ? fast_data_error : slow_data_error)
          read_error[tier_slot][tier_line] <= 1'b1;
      end

      if (merge_valid)
        merged[merge_slot][merge_line] <= 1'b1;

      // fields of the next swap, restore first when neither the tag nor the member is 0
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (!active[s]) begin
          state[s] <= SLOT_READ;
          group[s] <= start_group;
          way[s] <= start_way;
          failed[s] <= 1'b0;
          read_pushed[s] <= '0;
          beat0_seen[s] <= '0;
          beat1_seen[s] <= '0;
          read_error[s] <= '0;
          merged[s] <= '0;
          written_out[s] <= '0;
          fast_write_wait[s] <= 1'b0;
          slow_write_wait[s] <= 1'b0;
          tag_write_wait[s] <= 1'b0;
          promote_member[s] <= start_member;
          if (start_tag == 2'd0) begin
            a_member[s] <= start_member;
            b_member[s] <= 2'd0;
            bank[s] <= start_member;
            new_tag[s] <= start_member;
            promote[s] <= 1'b0;
          end else begin
            a_member[s] <= 2'd0;
            b_member[s] <= start_tag;
            bank[s] <= start_tag;
            new_tag[s] <= 2'd0;
            promote[s] <= start_member != 2'd0;
          end
        end
      end
    end
  end

  // merged bytes, one clock gate for each beat of a line
  // they clear in reset, in a free slot and as a restore turns to its promote, and a merge ORs its
  // mask in. a merge never meets the promote, since its slot is held.
  logic [SLOT_COUNT-1:0]                 merge_clear;
  logic [SLOT_COUNT-1:0][1:0][1:0]       merge_hit;
  logic [SLOT_COUNT-1:0][1:0][1:0]       merge_load;
  logic [SLOT_COUNT-1:0][1:0][1:0]       merge_clock;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      merge_clear[s] = !rst_n || !active[s];
      for (int l = 0; l < 2; l++) begin
        for (int h = 0; h < 2; h++) begin
          merge_hit[s][l][h] = merge_valid && merge_slot == 4'(s) && merge_line == l[0] && merge_beat == h[0];
          merge_load[s][l][h] = merge_clear[s] || merge_hit[s][l][h] || (finish[s] && promote[s] && !failed[s]);
        end
      end
    end
  end

  rse_icg u_merge_gate [4*SLOT_COUNT-1:0] (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_merge_slot
    for (genvar l = 0; l < 2; l++) begin : g_line
      for (genvar h = 0; h < 2; h++) begin : g_beat
        always_ff @(posedge merge_clock[s][l][h]) begin
          if (!merge_clear[s] && merge_hit[s][l][h])
            merge_bytes[s][l][32*h +: 32] <= merge_bytes[s][l][32*h +: 32] | merge_mask;
          else
            merge_bytes[s][l][32*h +: 32] <= '0;
        end
      end
    end
  end

  // a line is announced once, in the first cycle in which it is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= tier_write && (tier_beat ? beat0_seen[tier_slot][tier_line] : beat1_seen[tier_slot][tier_line]);
    end
  end

  always_ff @(posedge clk) begin
    if (tier_write) begin
      line_done_slot <= tier_slot;
      line_done_line <= tier_line;
      line_done_error <= read_error[tier_slot][tier_line] || (tier_from_fast ? fast_data_error : slow_data_error);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      pin_valid[s] = active[s];
      pin_set[s] = group[s][12:5];
      pin_way[s] = way[s];
    end
  end

  assign idle = active == '0 && !read_second && !pipe_valid;

endmodule
