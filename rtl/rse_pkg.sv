package rse_pkg;

  localparam int SLOT_COUNT = 16;

  // command classes, highest priority last
  localparam logic [1:0] CLASS_HOST = 2'd0;
  localparam logic [1:0] CLASS_META = 2'd1;
  localparam logic [1:0] CLASS_SWAP_READ = 2'd2;
  localparam logic [1:0] CLASS_SWAP_WRITE = 2'd3;

  // tier tags of the engine's own operations
  localparam logic [3:0] TAG_SWAP_READ = 4'b1000;
  localparam logic [3:0] TAG_SWAP_WRITE = 4'b1001;
  localparam logic [3:0] TAG_TAG_WRITE = 4'b1010;
  localparam logic [7:0] TAG_FILL = 8'b1100_0000;

  // tracker entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_PIPE = 3'd1;
  localparam logic [2:0] ENTRY_TIER = 3'd2;
  localparam logic [2:0] ENTRY_BUFFER = 3'd3;
  localparam logic [2:0] ENTRY_ANSWER = 3'd4;
  localparam logic [2:0] ENTRY_SENDING = 3'd5;
  localparam logic [2:0] ENTRY_PARKED = 3'd6;
  localparam logic [2:0] ENTRY_MERGE = 3'd7;

  function automatic logic [39:0] fast_address(input logic [27:0] group);
    fast_address = {12'd0, group};
  endfunction

  function automatic logic [39:0] slow_address(input logic [1:0] slot, input logic [27:0] group);
    logic [1:0] bank;
    bank = slot - 2'd1;
    slow_address = {10'd0, bank, group};
  endfunction

  function automatic logic [39:0] meta_address(input logic [7:0] meta_base, input logic [27:0] group);
    meta_address = {12'd0, meta_base, group[27:8]};
  endfunction

  // tree pseudo-LRU over four ways, bit 0 picks the pair and bits 1 and 2 the way in it
  function automatic logic [1:0] plru_victim(input logic [2:0] plru);
    if (plru[0])
      plru_victim = plru[2] ? 2'd3 : 2'd2;
    else
      plru_victim = plru[1] ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
    plru_touch = plru;
    if (way[1]) begin
      plru_touch[0] = 1'b0;
      plru_touch[2] = ~way[0];
    end else begin
      plru_touch[0] = 1'b1;
      plru_touch[1] = ~way[0];
    end
  endfunction

  // lowest set bit of up to 64, found by halving, so its depth grows with the
  // logarithm of the width and not with the width
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    for (int i = 0; i < 64; i++) begin
      any[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1] | (6'd1 << level);
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    lowest_set = index[0];
  endfunction

endpackage
