module rse_remap
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   meta_base,
  output logic         engine_ready,

  // lookup, index in one cycle and result the next
  output logic         lookup_allowed,
  input  logic         lookup_valid,
  input  logic [27:0]  lookup_group,
  output logic         result_hit,
  output logic [1:0]   result_way,
  output logic [1:0]   result_tag,
  input  logic         lookup_taken,
  input  logic         lookup_counted,

  output logic         fill_done,
  output logic         fill_error,
  output logic [1:0]   fill_tag,
  output logic [1:0]   fill_way,

  output logic         broadcast_valid,
  output logic [27:0]  broadcast_group,
  output logic [1:0]   broadcast_tag,

  input  logic         update_valid,
  input  logic [3:0]   update_slot,
  input  logic [27:0]  update_group,
  input  logic [7:0]   update_set,
  input  logic [1:0]   update_way,
  input  logic [1:0]   update_tag,
  output logic         update_ready,
  output logic         update_done,
  output logic [3:0]   update_done_slot,

  input  logic [SLOT_COUNT-1:0] pin_valid,
  input  logic [SLOT_COUNT-1:0][7:0] pin_set,
  input  logic [SLOT_COUNT-1:0][1:0] pin_way,

  output logic         meta_push,
  output logic         meta_write,
  output logic [39:0]  meta_addr,
  output logic [7:0]   meta_tag,
  output logic [255:0] meta_data0,
  output logic [31:0]  meta_mask0,
  output logic [255:0] meta_data1,
  output logic [31:0]  meta_mask1,
  input  logic         meta_grant,

  input  logic         fill_data_valid,
  input  logic         fill_data_beat,
  input  logic         fill_data_error,
  input  logic [255:0] fill_data,

  output logic         count_hit,
  output logic         count_miss,
  output logic         idle
);

  localparam int HOLD_DEPTH = 2;

  // macro ports
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  logic [127:0] tag_read_data;
  logic         loc0_enable;
  logic         loc0_write;
  logic [7:0]   loc0_address;
  logic [127:0] loc0_write_data;
  logic [127:0] loc0_read_data;
  logic         loc1_enable;
  logic         loc1_write;
  logic [7:0]   loc1_address;
  logic [127:0] loc1_write_data;
  logic [127:0] loc1_read_data;

  rse_sram_256x128 u_remap_tag (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (tag_enable),
    .write       (tag_write),
    .address     (tag_address),
    .write_data  (tag_write_data),
    .read_data   (tag_read_data)
  );

  rse_sram_256x128 u_remap_loc0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (loc0_enable),
    .write       (loc0_write),
    .address     (loc0_address),
    .write_data  (loc0_write_data),
    .read_data   (loc0_read_data)
  );

  rse_sram_256x128 u_remap_loc1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (loc1_enable),
    .write       (loc1_write),
    .address     (loc1_address),
    .write_data  (loc1_write_data),
    .read_data   (loc1_read_data)
  );

  // set invalidation after reset
  logic [8:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_index <= '0;
    else if (!clear_index[8])
      clear_index <= clear_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_ready <= 1'b0;
    else
      engine_ready <= clear_index[8];
  end

  // held rows of the tag macro, way w at bits 16w+15:16w (valid, cache tag) and pseudo-LRU at 66:64
  logic [HOLD_DEPTH-1:0]        hold_valid;
  logic [HOLD_DEPTH-1:0][7:0]   hold_set;
  logic [HOLD_DEPTH-1:0][66:0]  hold_row;

  // row being changed by the location engine
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_READ = 3'd1;
  localparam logic [2:0] ENGINE_MODIFY = 3'd2;
  localparam logic [2:0] ENGINE_WRITE = 3'd3;
  localparam logic [2:0] ENGINE_THROUGH = 3'd4;

  logic [2:0]   engine_state;
  logic         engine_fill;
  logic [3:0]   engine_slot;
  logic [27:0]  engine_group;
  logic [7:0]   engine_set;
  logic [1:0]   engine_way;
  logic [1:0]   engine_tag;
  logic [63:0]  engine_word;
  logic [127:0] engine_row;

  // lookup pipeline
  logic [27:0]  lookup_q;
  logic [7:0]   lookup_set;
  logic [14:0]  lookup_cache_tag;
  logic [4:0]   lookup_position;
  logic         lookup_now;

  assign lookup_now = lookup_valid && lookup_allowed;
  assign lookup_set = lookup_q[12:5];
  assign lookup_cache_tag = lookup_q[27:13];
  assign lookup_position = lookup_q[4:0];

  always_ff @(posedge clk) begin
    if (lookup_now)
      lookup_q <= lookup_group;
  end

  // newest copy of the looked-up rows
  // the held copies are compared in parallel with the SRAM rows, and only the
  // compare results are chosen, so the choice stays off the SRAM data path
  logic [HOLD_DEPTH-1:0] hold_use;
  logic                  hold_any;
  logic                  engine_use;
  logic [66:0]           tag_row;

  always_comb begin
    hold_use = '0;
    for (int h = 0; h < HOLD_DEPTH; h++)
      hold_use[h] = hold_valid[h] && hold_set[h] == lookup_set;
    hold_any = hold_use != '0;
    engine_use = engine_state == ENGINE_WRITE && engine_set == lookup_set;
    tag_row = tag_read_data[66:0];
    for (int h = 0; h < HOLD_DEPTH; h++)
      if (hold_use[h])
        tag_row = hold_row[h];
  end

  // way compare, word and tag select
  // a word is cached in one way at most, so the hits are one-hot
  logic [3:0]      sram_hit;
  logic [HOLD_DEPTH-1:0][3:0] held_hit;
  logic [3:0]      way_hit;
  logic [3:0][1:0] sram_tag;
  logic [1:0][1:0] engine_tag_of;
  logic [3:0][1:0] way_tag;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      word = w[1] ? (w[0] ? loc1_read_data[127:64] : loc1_read_data[63:0]) : (w[0] ? loc0_read_data[127:64] : loc0_read_data[63:0]);
      sram_hit[w] = tag_read_data[16*w+15] && tag_read_data[16*w +: 15] == lookup_cache_tag;
      for (int h = 0; h < HOLD_DEPTH; h++)
        held_hit[h][w] = hold_row[h][16*w+15] && hold_row[h][16*w +: 15] == lookup_cache_tag;
      sram_tag[w] = word[2*lookup_position +: 2];
    end
    engine_tag_of[0] = engine_row[2*lookup_position +: 2];
    engine_tag_of[1] = engine_row[64 + 2*lookup_position +: 2];
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = sram_hit[w] && !hold_any;
      for (int h = 0; h < HOLD_DEPTH; h++)
        way_hit[w] = way_hit[w] || (held_hit[h][w] && hold_use[h]);
      way_tag[w] = engine_use && engine_way[1] == w[1] ? engine_tag_of[w[0]] : sram_tag[w];
    end
    result_hit = way_hit != 4'd0;
    result_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};
    result_tag = '0;
    for (int w = 0; w < 4; w++)
      result_tag = result_tag | (way_tag[w] & {2{way_hit[w]}});
  end

  // fill of a missed tag word
  localparam logic [2:0] FILL_IDLE = 3'd0;
  localparam logic [2:0] FILL_PUSH = 3'd1;
  localparam logic [2:0] FILL_WAIT = 3'd2;
  localparam logic [2:0] FILL_VICTIM = 3'd3;
  localparam logic [2:0] FILL_INSTALL = 3'd4;

  logic [2:0]   fill_state;
  logic [27:0]  fill_group;
  logic [66:0]  fill_row;
  logic [63:0]  fill_word;
  logic         fill_failed;
  logic [1:0]   fill_victim;
  logic         fill_tag_done;
  logic         fill_location_done;
  logic         fill_start;

  assign fill_start = lookup_taken && lookup_counted && !result_hit;

  // ways pinned by swaps of the fill's set
  logic [3:0]  pinned;
  logic [66:0] fill_base;
  logic        fill_base_held;
  logic [HOLD_DEPTH-1:0] fill_hold_match;
  logic [3:0]  invalid_ways;
  logic        victim_found;
  logic [1:0]  victim;

  always_comb begin
    pinned = '0;
    for (int s = 0; s < SLOT_COUNT; s++)
      if (pin_valid[s] && pin_set[s] == fill_group[12:5])
        pinned[pin_way[s]] = 1'b1;
    fill_base = fill_row;
    fill_base_held = 1'b0;
    for (int h = 0; h < HOLD_DEPTH; h++) begin
      fill_hold_match[h] = hold_valid[h] && hold_set[h] == fill_group[12:5];
      if (fill_hold_match[h]) begin
        fill_base = hold_row[h];
        fill_base_held = 1'b1;
      end
    end
    for (int w = 0; w < 4; w++)
      invalid_ways[w] = !fill_base[16*w+15];
    victim_found = 1'b1;
    if (invalid_ways != 4'd0) begin
      victim = invalid_ways[0] ? 2'd0 : invalid_ways[1] ? 2'd1 : invalid_ways[2] ? 2'd2 : 2'd3;
    end else if (!pinned[plru_victim(fill_base[66:64])]) begin
      victim = plru_victim(fill_base[66:64]);
    end else begin
      victim = !pinned[0] ? 2'd0 : !pinned[1] ? 2'd1 : !pinned[2] ? 2'd2 : 2'd3;
      victim_found = pinned != 4'b1111;
    end
  end

  // held row changes
  logic         touch;
  logic [66:0]  touch_row;
  logic         install;
  logic [66:0]  install_row;
  logic         hold_update;
  logic [7:0]   hold_update_set;
  logic [66:0]  hold_update_row;
  logic [HOLD_DEPTH-1:0] hold_match;
  logic         hold_has_free;
  logic [$clog2(HOLD_DEPTH)-1:0] hold_free;
  logic         hold_drain;
  logic [$clog2(HOLD_DEPTH)-1:0] hold_drain_index;

  // the pseudo-LRU change of a hit is applied a cycle later, off the lookup path
  logic         touch_pending;
  logic [7:0]   touch_set;
  logic [66:0]  touch_base;
  logic [1:0]   touch_way;

  always_ff @(posedge clk) begin
    if (!rst_n)
      touch_pending <= 1'b0;
    else
      touch_pending <= lookup_taken && lookup_counted && result_hit && plru_touch(tag_row[66:64], result_way) != tag_row[66:64];
  end

  always_ff @(posedge clk) begin
    touch_set <= lookup_set;
    touch_base <= tag_row;
    touch_way <= result_way;
  end

  always_comb begin
    touch = touch_pending;
    touch_row = touch_base;
    touch_row[66:64] = plru_touch(touch_base[66:64], touch_way);
    install_row = fill_base;
    for (int w = 0; w < 4; w++)
      if (fill_victim == w)
        install_row[16*w +: 16] = {1'b1, fill_group[27:13]};
    install_row[66:64] = plru_touch(fill_base[66:64], fill_victim);
    hold_update = touch || install;
    hold_update_set = touch ? touch_set : fill_group[12:5];
    hold_update_row = touch ? touch_row : install_row;
    for (int h = 0; h < HOLD_DEPTH; h++)
      hold_match[h] = hold_valid[h] && hold_set[h] == hold_update_set;
    hold_has_free = 1'b0;
    hold_free = '0;
    for (int h = HOLD_DEPTH - 1; h >= 0; h--) begin
      if (!hold_valid[h]) begin
        hold_has_free = 1'b1;
        hold_free = h[$clog2(HOLD_DEPTH)-1:0];
      end
    end
  end

  assign install = fill_state == FILL_INSTALL && !fill_tag_done && (fill_base_held || hold_has_free);

  // a held row is written in a cycle without a lookup, and a row that is
  // changed in the same cycle stays held, so the change is not lost
  always_comb begin
    hold_drain = 1'b0;
    hold_drain_index = '0;
    for (int h = HOLD_DEPTH - 1; h >= 0; h--) begin
      if (hold_valid[h] && !(hold_update && hold_match[h])) begin
        hold_drain = !lookup_now && clear_index[8];
        hold_drain_index = h[$clog2(HOLD_DEPTH)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      if (hold_drain)
        hold_valid[hold_drain_index] <= 1'b0;
      if (hold_update && hold_match == '0)
        hold_valid[hold_free] <= 1'b1;
    end
  end

  // the rows are read only while valid, and load without the reset in their enable
  always_ff @(posedge clk) begin
    if (hold_update) begin
      if (hold_match != '0) begin
        for (int h = 0; h < HOLD_DEPTH; h++)
          if (hold_match[h])
            hold_row[h] <= hold_update_row;
      end else begin
        hold_set[hold_free] <= hold_update_set;
        hold_row[hold_free] <= hold_update_row;
      end
    end
  end

  // a lookup needs a free held row for its own change and one for a change still on its way
  logic [$clog2(HOLD_DEPTH):0] hold_free_count;

  always_comb begin
    hold_free_count = '0;
    for (int h = 0; h < HOLD_DEPTH; h++)
      hold_free_count = hold_free_count + {{$clog2(HOLD_DEPTH){1'b0}}, !hold_valid[h]};
  end

  assign lookup_allowed = clear_index[8] && fill_state == FILL_IDLE && hold_free_count > {{$clog2(HOLD_DEPTH){1'b0}}, touch_pending};

  // tag macro port
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = lookup_group[12:5];
    tag_write_data = '0;
    if (!clear_index[8]) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = clear_index[7:0];
    end else if (lookup_now) begin
      tag_enable = 1'b1;
    end else if (hold_drain) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = hold_set[hold_drain_index];
      tag_write_data = {61'd0, hold_row[hold_drain_index]};
    end
    tag_enable = tag_enable && rst_n;
  end

  // location engine, one read-modify-write of a location row at a time
  logic engine_take_fill;
  logic engine_take_update;
  logic engine_port;
  logic [127:0] engine_read_row;
  logic [63:0]  engine_new_word;

  assign engine_take_fill = engine_state == ENGINE_IDLE && fill_state == FILL_INSTALL && !fill_location_done;
  assign engine_take_update = engine_state == ENGINE_IDLE && !engine_take_fill && update_valid;
  assign update_ready = engine_take_update;
  assign engine_port = !lookup_now;
  assign engine_read_row = engine_way[1] ? loc1_read_data : loc0_read_data;

  always_comb begin
    engine_new_word = engine_way[0] ? engine_read_row[127:64] : engine_read_row[63:0];
    if (engine_fill)
      engine_new_word = engine_word;
    else
      for (int i = 0; i < 32; i++)
        if (engine_group[4:0] == i)
          engine_new_word[2*i +: 2] = engine_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE:
          if (engine_take_fill || engine_take_update)
            engine_state <= ENGINE_READ;
        ENGINE_READ:
          if (engine_port)
            engine_state <= ENGINE_MODIFY;
        ENGINE_MODIFY:
          engine_state <= ENGINE_WRITE;
        ENGINE_WRITE:
          if (engine_port)
            engine_state <= engine_fill ? ENGINE_IDLE : ENGINE_THROUGH;
        ENGINE_THROUGH:
          if (meta_grant && !(fill_state == FILL_PUSH))
            engine_state <= ENGINE_IDLE;
        default:
          engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_take_fill) begin
      engine_fill <= 1'b1;
      engine_group <= fill_group;
      engine_set <= fill_group[12:5];
      engine_way <= fill_victim;
      engine_word <= fill_word;
    end else if (engine_take_update) begin
      engine_fill <= 1'b0;
      engine_slot <= update_slot;
      engine_group <= update_group;
      engine_set <= update_set;
      engine_way <= update_way;
      engine_tag <= update_tag;
    end
    if (engine_state == ENGINE_MODIFY) begin
      engine_row <= engine_read_row;
      if (engine_way[0])
        engine_row[127:64] <= engine_new_word;
      else
        engine_row[63:0] <= engine_new_word;
      engine_word <= engine_new_word;
    end
  end

  assign broadcast_valid = engine_state == ENGINE_MODIFY && !engine_fill;
  assign broadcast_group = engine_group;
  assign broadcast_tag = engine_tag;

  always_comb begin
    loc0_enable = lookup_now;
    loc0_write = 1'b0;
    loc0_address = lookup_group[12:5];
    loc0_write_data = engine_row;
    loc1_enable = lookup_now;
    loc1_write = 1'b0;
    loc1_address = lookup_group[12:5];
    loc1_write_data = engine_row;
    if (!lookup_now && (engine_state == ENGINE_READ || engine_state == ENGINE_WRITE)) begin
      if (engine_way[1]) begin
        loc1_enable = 1'b1;
        loc1_write = engine_state == ENGINE_WRITE;
        loc1_address = engine_set;
      end else begin
        loc0_enable = 1'b1;
        loc0_write = engine_state == ENGINE_WRITE;
        loc0_address = engine_set;
      end
    end
    loc0_enable = loc0_enable && rst_n;
    loc1_enable = loc1_enable && rst_n;
  end

  // fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_done <= 1'b0;
      fill_tag_done <= 1'b0;
      fill_location_done <= 1'b0;
      fill_failed <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (fill_state)
        FILL_IDLE:
          if (fill_start) begin
            fill_state <= FILL_PUSH;
            fill_failed <= 1'b0;
            fill_tag_done <= 1'b0;
            fill_location_done <= 1'b0;
          end
        FILL_PUSH:
          if (meta_grant)
            fill_state <= FILL_WAIT;
        FILL_WAIT:
          if (fill_data_valid) begin
            if (fill_data_error)
              fill_failed <= 1'b1;
            if (fill_data_beat) begin
              if (fill_failed || fill_data_error) begin
                fill_state <= FILL_IDLE;
                fill_done <= 1'b1;
              end else begin
                fill_state <= FILL_VICTIM;
              end
            end
          end
        FILL_VICTIM:
          if (victim_found)
            fill_state <= FILL_INSTALL;
        FILL_INSTALL: begin
          if (install)
            fill_tag_done <= 1'b1;
          if (engine_take_fill)
            fill_location_done <= 1'b1;
          if (fill_tag_done && fill_location_done && engine_state == ENGINE_IDLE) begin
            fill_state <= FILL_IDLE;
            fill_done <= 1'b1;
          end
        end
        default:
          fill_state <= FILL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_group <= lookup_q;
      fill_row <= tag_row;
    end
    if (fill_state == FILL_WAIT && fill_data_valid && fill_data_beat == fill_group[7])
      fill_word <= fill_data[64*fill_group[6:5] +: 64];
    if (fill_state == FILL_VICTIM)
      fill_victim <= victim;
  end

  assign fill_error = fill_failed;
  assign fill_tag = fill_word[2*fill_group[4:0] +: 2];
  assign fill_way = fill_victim;

  // fill reads and tag write-through share the metadata push
  logic [63:0] through_word;
  logic [255:0] through_beat;
  logic [31:0]  through_mask;

  assign through_word = engine_word;

  always_comb begin
    through_beat = '0;
    through_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (engine_group[6:5] == k) begin
        through_beat[64*k +: 64] = through_word;
        through_mask[8*k +: 8] = 8'hff;
      end
    end
  end

  always_comb begin
    meta_push = fill_state == FILL_PUSH || engine_state == ENGINE_THROUGH;
    meta_write = fill_state != FILL_PUSH;
    meta_addr = fill_state == FILL_PUSH ? meta_address(meta_base, fill_group) : meta_address(meta_base, engine_group);
    meta_tag = fill_state == FILL_PUSH ? TAG_FILL : {TAG_TAG_WRITE, engine_slot};
    meta_data0 = engine_group[7] ? '0 : through_beat;
    meta_mask0 = engine_group[7] ? '0 : through_mask;
    meta_data1 = engine_group[7] ? through_beat : '0;
    meta_mask1 = engine_group[7] ? through_mask : '0;
  end

  assign update_done = engine_state == ENGINE_THROUGH && meta_grant && fill_state != FILL_PUSH;
  assign update_done_slot = engine_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= lookup_taken && lookup_counted && result_hit;
      count_miss <= fill_start;
    end
  end

  assign idle = fill_state == FILL_IDLE && engine_state == ENGINE_IDLE && hold_valid == '0;

endmodule
