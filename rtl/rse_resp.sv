module rse_resp
  import rse_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_ports,

  input  logic         fast_rsp_valid,
  output logic         fast_rsp_ready,
  input  logic [7:0]   fast_rsp_tag,
  input  logic [255:0] fast_rsp_data,
  input  logic         fast_rsp_last,
  input  logic         fast_rsp_error,
  input  logic         slow_rsp_valid,
  output logic         slow_rsp_ready,
  input  logic [7:0]   slow_rsp_tag,
  input  logic [255:0] slow_rsp_data,
  input  logic         slow_rsp_last,
  input  logic         slow_rsp_error,

  // entries of the tracker
  input  logic [TRACKER_DEPTH-1:0][7:0] entry_host_tag,
  input  logic [TRACKER_DEPTH-1:0]      entry_write,
  input  logic         answer_valid,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] answer_entry,
  input  logic         answer_error,
  input  logic         answer_buffer,
  input  logic [3:0]   answer_slot,
  input  logic         answer_line,
  output logic         answer_take,
  output logic         finish,
  output logic [$clog2(TRACKER_DEPTH)-1:0] finish_entry,

  // host response queue
  output logic         response_push,
  output logic [7:0]   response_tag,
  output logic [255:0] response_data,
  output logic         response_last,
  output logic         response_error,
  input  logic [2:0]   response_free,

  // swap read data and completions
  output logic         fast_data_valid,
  output logic [3:0]   fast_data_slot,
  output logic         fast_data_beat,
  output logic         fast_data_error,
  output logic [255:0] fast_data,
  input  logic         fast_data_grant,
  input  logic         slow_forward,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] slow_forward_entry,
  output logic         slow_data_valid,
  output logic [3:0]   slow_data_slot,
  output logic         slow_data_beat,
  output logic         slow_data_error,
  output logic [255:0] slow_data,
  input  logic         slow_data_grant,
  output logic         fast_write_done,
  output logic [3:0]   fast_write_slot,
  output logic         slow_write_done,
  output logic [3:0]   slow_write_slot,
  output logic         tag_write_done,
  output logic [3:0]   tag_write_slot,

  output logic         fill_data_valid,
  output logic         fill_data_beat,
  output logic         fill_data_error,
  output logic [255:0] fill_data,

  // buffer reads for answers
  output logic         buffer_request,
  output logic [3:0]   buffer_slot,
  output logic         buffer_line,
  input  logic         buffer_grant,
  input  logic         buffer_data_valid,
  input  logic [255:0] buffer_data,

  output logic         count_error,
  output logic         idle
);

  localparam int EW = $clog2(TRACKER_DEPTH);

  // tracker entries by index, zero at the codes past the last entry, which a tier's tag can hold
  logic [2**EW-1:0][7:0] host_tag_code;
  logic [2**EW-1:0]      write_code;

  always_comb begin
    host_tag_code = '0;
    write_code = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      host_tag_code[i] = entry_host_tag[i];
      write_code[i] = entry_write[i];
    end
  end

  // two-entry input buffer per tier channel, index 0 fast and 1 slow
  logic [1:0]             channel_valid_in;
  logic [1:0][7:0]        channel_tag_in;
  logic [1:0][255:0]      channel_data_in;
  logic [1:0]             channel_last_in;
  logic [1:0]             channel_error_in;
  logic [1:0]             channel_ready;
  logic [1:0]             channel_taking;
  logic [1:0][1:0]        buffer_valid;
  logic [1:0][1:0][7:0]   buffer_tag;
  logic [1:0][1:0][255:0] buffer_beat;
  logic [1:0][1:0]        buffer_last;
  logic [1:0][1:0]        buffer_error;
  logic [1:0]             head_index;
  logic [1:0]             tail_index;
  logic [1:0]             pop;
  logic [1:0]             push;

  assign channel_valid_in = {slow_rsp_valid, fast_rsp_valid};
  assign channel_tag_in = {slow_rsp_tag, fast_rsp_tag};
  assign channel_data_in = {slow_rsp_data, fast_rsp_data};
  assign channel_last_in = {slow_rsp_last, fast_rsp_last};
  assign channel_error_in = {slow_rsp_error, fast_rsp_error};
  assign fast_rsp_ready = channel_ready[0];
  assign slow_rsp_ready = channel_ready[1];

  logic [1:0]        head_valid;
  logic [1:0][7:0]   head_tag;
  logic [1:0][255:0] head_data;
  logic [1:0]        head_last;
  logic [1:0]        head_error;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      push[c] = channel_valid_in[c] && channel_taking[c];
      head_valid[c] = buffer_valid[c][head_index[c]];
      head_tag[c] = buffer_tag[c][head_index[c]];
      head_data[c] = buffer_beat[c][head_index[c]];
      head_last[c] = buffer_last[c][head_index[c]];
      head_error[c] = buffer_error[c][head_index[c]];
    end
  end

  // buffer entries, one clock gate for each byte of the beat and one for the rest
  // a free entry takes the channel's beat in every cycle, so its gates are enabled by its valid bit
  // alone and the late valid of the tier port stays off them. a push always lands in a free entry.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic [31:0] beat_clock;
      logic        head_clock;

      rse_icg u_beat_gate [31:0] (
        .clk         (clk),
        .enable      (!buffer_valid[c][k]),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      rse_icg u_head_gate (
        .clk         (clk),
        .enable      (!buffer_valid[c][k]),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
      );

      for (genvar b = 0; b < 32; b++) begin : g_byte
        always_ff @(posedge beat_clock[b])
          buffer_beat[c][k][8*b +: 8] <= channel_data_in[c][8*b +: 8];
      end

      always_ff @(posedge head_clock) begin
        buffer_tag[c][k] <= channel_tag_in[c];
        buffer_last[c][k] <= channel_last_in[c];
        buffer_error[c][k] <= channel_error_in[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      head_index <= '0;
      tail_index <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (push[c]) begin
          buffer_valid[c][tail_index[c]] <= 1'b1;
          tail_index[c] <= ~tail_index[c];
        end
        if (pop[c]) begin
          buffer_valid[c][head_index[c]] <= 1'b0;
          head_index[c] <= ~head_index[c];
        end
      end
    end
  end

  // ready is registered, and one free entry is enough because at most one beat arrives a cycle.
  // the pins fall as the reset asserts, and the logic inside reads a copy that the reset clears at
  // the next edge.
  logic [1:0] ready_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] count_next;
      count_next = 2'(buffer_valid[c][0]) + 2'(buffer_valid[c][1]) + 2'(push[c]) - 2'(pop[c]);
      ready_next[c] = !hold_ports && count_next < 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      channel_ready <= '0;
    else
      channel_ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      channel_taking <= '0;
    else
      channel_taking <= ready_next;
  end

  // kind of each head beat
  logic [1:0] head_host;
  logic [1:0] head_swap_read;
  logic [1:0] head_swap_write;
  logic [1:0] head_tag_write;
  logic [1:0] head_fill;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_host[c] = head_valid[c] && !head_tag[c][7];
      head_swap_read[c] = head_valid[c] && head_tag[c][7:4] == TAG_SWAP_READ;
      head_swap_write[c] = head_valid[c] && head_tag[c][7:4] == TAG_SWAP_WRITE;
      head_tag_write[c] = head_valid[c] && head_tag[c][7:4] == TAG_TAG_WRITE;
      head_fill[c] = head_valid[c] && head_tag[c] == TAG_FILL;
    end
  end

  assign fast_data_valid = head_swap_read[0];
  assign fast_data_slot = head_tag[0][3:0];
  assign fast_data_beat = head_last[0];
  assign fast_data_error = head_error[0];
  assign fast_data = head_data[0];
  assign slow_data_slot = head_tag[1][3:0];
  assign slow_data_beat = head_last[1];
  assign slow_data_error = head_error[1];
  assign slow_data = head_data[1];

  assign fast_write_done = head_swap_write[0];
  assign fast_write_slot = head_tag[0][3:0];
  assign slow_write_done = head_swap_write[1];
  assign slow_write_slot = head_tag[1][3:0];
  assign tag_write_done = head_tag_write[0];
  assign tag_write_slot = head_tag[0][3:0];

  assign fill_data_valid = head_fill[0];
  assign fill_data_beat = head_last[0];
  assign fill_data_error = head_error[0];
  assign fill_data = head_data[0];

  // the beats of one response are never split, so a source keeps the host port to its last beat
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_FAST = 2'd1;
  localparam logic [1:0] OWNER_SLOW = 2'd2;
  localparam logic [1:0] OWNER_ANSWER = 2'd3;

  localparam logic [2:0] ANSWER_IDLE = 3'd0;
  localparam logic [2:0] ANSWER_ZERO0 = 3'd1;
  localparam logic [2:0] ANSWER_ZERO1 = 3'd2;
  localparam logic [2:0] ANSWER_READ = 3'd3;
  localparam logic [2:0] ANSWER_BEAT0 = 3'd4;
  localparam logic [2:0] ANSWER_BEAT1 = 3'd5;

  logic [1:0]    owner;
  logic [1:0]    turn;
  logic [2:0]    answer_state;
  logic [EW-1:0] answer_held_entry;
  logic          answer_held_error;
  logic          answer_held_write;
  logic [3:0]    answer_held_slot;
  logic          answer_held_line;

  logic       head_forward;
  logic [1:0] tier_push;
  logic [1:0] tier_host_ready;
  logic       answer_ready;
  logic [1:0] grant_tier;
  logic       grant_answer;
  logic       room;

  // the registered beat on its way to the host port's queue holds a place
  logic [2:0] places;

  assign places = response_free - {2'd0, response_push};
  assign room = places != 3'd0;

  always_comb begin
    for (int c = 0; c < 2; c++)
      tier_host_ready[c] = (head_host[c] || (c == 1 && head_forward)) && room;
    answer_ready = answer_valid && answer_state == ANSWER_IDLE;
    grant_tier = '0;
    grant_answer = 1'b0;
    if (owner == OWNER_FAST) begin
      grant_tier[0] = tier_host_ready[0];
    end else if (owner == OWNER_SLOW) begin
      grant_tier[1] = tier_host_ready[1];
    end else if (owner == OWNER_NONE) begin
      // rotate the first choice among the three sources
      case (turn)
        2'd0: begin
          if (tier_host_ready[0])
            grant_tier[0] = 1'b1;
          else if (tier_host_ready[1])
            grant_tier[1] = 1'b1;
          else if (answer_ready)
            grant_answer = 1'b1;
        end
        2'd1: begin
          if (tier_host_ready[1])
            grant_tier[1] = 1'b1;
          else if (answer_ready)
            grant_answer = 1'b1;
          else if (tier_host_ready[0])
            grant_tier[0] = 1'b1;
        end
        default: begin
          if (answer_ready)
            grant_answer = 1'b1;
          else if (tier_host_ready[0])
            grant_tier[0] = 1'b1;
          else if (tier_host_ready[1])
            grant_tier[1] = 1'b1;
        end
      endcase
    end
  end

  assign answer_take = grant_answer;

  // line A of a swap is also the answer of the read that started it, beat by beat as it arrives
  assign head_forward = head_swap_read[1] && slow_forward;
  assign slow_data_valid = head_swap_read[1] && (!slow_forward || grant_tier[1]);

  // answers from the tracker, with zero data or two beats read from the line buffer
  logic answer_push;
  logic answer_last;
  logic answer_start_read;

  assign answer_start_read = answer_state == ANSWER_READ && places >= 3'd2;
  assign buffer_request = answer_start_read;
  assign buffer_slot = answer_held_slot;
  assign buffer_line = answer_held_line;

  always_comb begin
    answer_push = 1'b0;
    answer_last = 1'b0;
    case (answer_state)
      ANSWER_ZERO0: begin
        answer_push = room;
        answer_last = answer_held_write;
      end
      ANSWER_ZERO1: begin
        answer_push = room;
        answer_last = 1'b1;
      end
      ANSWER_BEAT0: begin
        answer_push = buffer_data_valid;
      end
      ANSWER_BEAT1: begin
        answer_push = buffer_data_valid;
        answer_last = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_state <= ANSWER_IDLE;
    end else begin
      case (answer_state)
        ANSWER_IDLE:
          if (grant_answer)
            answer_state <= answer_buffer && !answer_error ? ANSWER_READ : ANSWER_ZERO0;
        ANSWER_ZERO0:
          if (answer_push)
            answer_state <= answer_last ? ANSWER_IDLE : ANSWER_ZERO1;
        ANSWER_ZERO1:
          if (answer_push)
            answer_state <= ANSWER_IDLE;
        ANSWER_READ:
          if (answer_start_read && buffer_grant)
            answer_state <= ANSWER_BEAT0;
        ANSWER_BEAT0:
          if (answer_push)
            answer_state <= ANSWER_BEAT1;
        ANSWER_BEAT1:
          if (answer_push)
            answer_state <= ANSWER_IDLE;
        default:
          answer_state <= ANSWER_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_answer) begin
      answer_held_entry <= answer_entry;
      answer_held_error <= answer_error;
      answer_held_write <= write_code[answer_entry];
      answer_held_slot <= answer_slot;
      answer_held_line <= answer_line;
    end
  end

  // response beat
  // each channel's entry and zero data are found before the grant, which
  // then only chooses between the two channels
  logic [1:0][EW-1:0] channel_entry;
  logic [1:0]         channel_zero;
  logic [EW-1:0]      tier_entry;
  logic               beat_push;
  logic [7:0]         beat_tag;
  logic [255:0]       beat_data;
  logic               beat_last;
  logic               beat_error;

  assign tier_push[0] = grant_tier[0];
  assign tier_push[1] = grant_tier[1] && (head_host[1] || slow_data_grant);

  always_comb begin
    channel_entry[0] = EW'(head_tag[0][6:0]);
    channel_entry[1] = head_forward ? slow_forward_entry : EW'(head_tag[1][6:0]);
    for (int c = 0; c < 2; c++)
      channel_zero[c] = head_error[c] || write_code[channel_entry[c]];
    tier_entry = grant_tier[1] ? channel_entry[1] : channel_entry[0];
    beat_push = tier_push != '0 || answer_push;
    if (answer_push) begin
      beat_tag = host_tag_code[answer_held_entry];
      beat_data = answer_state == ANSWER_BEAT0 || answer_state == ANSWER_BEAT1 ? buffer_data : '0;
      beat_last = answer_last;
      beat_error = answer_held_error;
    end else if (grant_tier[1]) begin
      beat_tag = host_tag_code[channel_entry[1]];
      beat_data = channel_zero[1] ? '0 : head_data[1];
      beat_last = head_last[1];
      beat_error = head_error[1];
    end else begin
      beat_tag = host_tag_code[channel_entry[0]];
      beat_data = channel_zero[0] ? '0 : head_data[0];
      beat_last = head_last[0];
      beat_error = head_error[0];
    end
    finish = beat_push && beat_last;
    finish_entry = answer_push ? answer_held_entry : tier_entry;
  end

  // the beat is registered on its way to the host port, so the grant reaches
  // only the valid bit and not the wide enables of the queue behind it
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_push <= 1'b0;
    else
      response_push <= beat_push;
  end

  always_ff @(posedge clk) begin
    response_tag <= beat_tag;
    response_data <= beat_data;
    response_last <= beat_last;
    response_error <= beat_error;
  end

  // head beats leave when they are used
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pop[c] = (grant_tier[c] && head_host[c])
            || (head_swap_write[c] || head_tag_write[c] || head_fill[c])
            || (head_valid[c] && head_tag[c][7] && !head_swap_read[c] && !head_swap_write[c] && !head_tag_write[c] && !head_fill[c]);
    end
    pop[0] = pop[0] || (head_swap_read[0] && fast_data_grant);
    pop[1] = pop[1] || (head_swap_read[1] && slow_data_grant);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      turn <= 2'd0;
      count_error <= 1'b0;
    end else begin
      count_error <= finish && beat_error;
      if (grant_answer)
        owner <= OWNER_ANSWER;
      else if (tier_push[0])
        owner <= head_last[0] ? OWNER_NONE : OWNER_FAST;
      else if (tier_push[1])
        owner <= head_last[1] ? OWNER_NONE : OWNER_SLOW;
      if (answer_push && answer_last)
        owner <= OWNER_NONE;
      if (grant_answer || tier_push != '0)
        turn <= turn == 2'd2 ? 2'd0 : turn + 2'd1;
    end
  end

  assign idle = buffer_valid == '0 && owner == OWNER_NONE && answer_state == ANSWER_IDLE && !response_push;

endmodule
