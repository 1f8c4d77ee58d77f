module rse_issue
  import rse_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_ports,

  input  logic         swap_push,
  input  logic         swap_write,
  input  logic [39:0]  swap_addr,
  input  logic [7:0]   swap_tag,
  input  logic [31:0]  swap_mask0,
  input  logic [31:0]  swap_mask1,
  output logic         swap_grant,
  output logic [$clog2(DEPTH)-1:0] swap_entry,

  input  logic         meta_push,
  input  logic         meta_write,
  input  logic [39:0]  meta_addr,
  input  logic [7:0]   meta_tag,
  input  logic [255:0] meta_data0,
  input  logic [31:0]  meta_mask0,
  input  logic [255:0] meta_data1,
  input  logic [31:0]  meta_mask1,
  output logic         meta_grant,

  input  logic         host_push,
  input  logic         host_write,
  input  logic [39:0]  host_addr,
  input  logic [7:0]   host_tag,
  input  logic [255:0] host_data0,
  input  logic [31:0]  host_mask0,
  input  logic [255:0] host_data1,
  input  logic [31:0]  host_mask1,
  output logic         host_grant,

  input  logic         fill_valid,
  input  logic [$clog2(DEPTH)-1:0] fill_entry,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [39:0]  cmd_addr,
  output logic [7:0]   cmd_tag,
  output logic [255:0] cmd_data,
  output logic [31:0]  cmd_mask,
  output logic         cmd_last,

  output logic         idle
);

  localparam int EW = $clog2(DEPTH);

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][1:0]       entry_class;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0][39:0]      entry_addr;
  logic [DEPTH-1:0][7:0]       entry_tag;
  logic [DEPTH-1:0][255:0]     entry_data0;
  logic [DEPTH-1:0][31:0]      entry_mask0;
  logic [DEPTH-1:0][255:0]     entry_data1;
  logic [DEPTH-1:0][31:0]      entry_mask1;
  logic [DEPTH-1:0]            entry_ready0;
  logic [DEPTH-1:0]            entry_ready1;
  logic [DEPTH-1:0]            entry_sent;
  logic [DEPTH-1:0][DEPTH-1:0] entry_blocked;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;

  logic          second_pending;
  logic [EW-1:0] second_entry;

  // push arbitration, one push a cycle
  logic                push;
  logic [1:0]          push_class;
  logic                push_write;
  logic [39:0]         push_addr;
  logic [7:0]          push_tag;
  logic [255:0]        push_data0;
  logic [31:0]         push_mask0;
  logic [255:0]        push_data1;
  logic [31:0]         push_mask1;
  logic                push_later;
  logic                has_free;
  logic [EW-1:0]       free_index;

  always_comb begin
    has_free = 1'b0;
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        has_free = 1'b1;
        free_index = EW'(i);
      end
    end
  end

  assign swap_grant = swap_push & has_free;
  assign meta_grant = meta_push & has_free & ~swap_push;
  assign host_grant = host_push & has_free & ~swap_push & ~meta_push;
  assign swap_entry = free_index;
  assign push = swap_grant | meta_grant | host_grant;

  always_comb begin
    push_class = CLASS_HOST;
    push_write = host_write;
    push_addr = host_addr;
    push_tag = host_tag;
    push_data0 = host_data0;
    push_mask0 = host_mask0;
    push_data1 = host_data1;
    push_mask1 = host_mask1;
    push_later = 1'b0;
    if (swap_push) begin
      push_class = swap_write ? CLASS_SWAP_WRITE : CLASS_SWAP_READ;
      push_write = swap_write;
      push_addr = swap_addr;
      push_tag = swap_tag;
      push_data0 = '0;
      push_mask0 = swap_mask0;
      push_data1 = '0;
      push_mask1 = swap_mask1;
      push_later = swap_write;
    end else if (meta_push) begin
      push_class = CLASS_META;
      push_write = meta_write;
      push_addr = meta_addr;
      push_tag = meta_tag;
      push_data0 = meta_data0;
      push_mask0 = meta_mask0;
      push_data1 = meta_data1;
      push_mask1 = meta_mask1;
    end
  end

  // selection by class, then age, and never past an older command to the same address
  logic                port_free;
  logic [DEPTH-1:0]    eligible;
  logic [DEPTH-1:0]    in_class;
  logic [DEPTH-1:0]    chosen;
  logic                have_choice;
  logic [EW-1:0]       choice;
  logic                buffer_empty;
  logic                bypass;
  logic                load_second;
  logic                load_first;
  logic [DEPTH-1:0]    leaving;

  assign port_free = !cmd_valid || cmd_ready;
  assign buffer_empty = entry_valid == '0;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      eligible[i] = entry_valid[i] && !entry_sent[i] && entry_ready0[i] && entry_ready1[i] && entry_blocked[i] == '0;
    in_class = '0;
    for (int c = 0; c < 4; c++) begin
      logic [DEPTH-1:0] members;
      for (int i = 0; i < DEPTH; i++)
        members[i] = eligible[i] && entry_class[i] == 2'(c);
      if (members != '0)
        in_class = members;
    end
    chosen = '0;
    for (int i = 0; i < DEPTH; i++)
      chosen[i] = in_class[i] && (in_class & entry_older[i]) == '0;
    have_choice = in_class != '0;
    choice = '0;
    for (int i = 0; i < DEPTH; i++)
      if (chosen[i])
        choice = EW'(i);
  end

  // the choice does not wait for the port's ready, which only loads the port register
  logic pick_second;
  logic pick_first;
  logic pick_bypass;
  logic next_valid;

  assign pick_second = !hold_ports && second_pending && entry_ready1[second_entry];
  assign pick_first = !hold_ports && !second_pending && have_choice;
  assign pick_bypass = !hold_ports && !second_pending && buffer_empty && push && !push_later;
  assign next_valid = pick_second || pick_first || pick_bypass;
  assign load_second = port_free && pick_second;
  assign load_first = port_free && pick_first;
  assign bypass = port_free && pick_bypass;

  always_comb begin
    leaving = '0;
    if (load_second)
      leaving[second_entry] = 1'b1;
    if (load_first && !entry_write[choice])
      leaving[choice] = 1'b1;
  end

  // command buffer
  logic          allocate;
  logic [DEPTH-1:0] same_address;

  assign allocate = push && !(bypass && !push_write);

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      same_address[i] = entry_valid[i] && !leaving[i] && entry_addr[i] == push_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_ready0 <= '0;
      entry_ready1 <= '0;
      entry_blocked <= '0;
      entry_older <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_blocked[i] <= entry_blocked[i] & ~leaving;
        if (leaving[i])
          entry_valid[i] <= 1'b0;
      end
      if (load_first && entry_write[choice])
        entry_sent[choice] <= 1'b1;
      if (fill_valid && !fill_beat)
        entry_ready0[fill_entry] <= 1'b1;
      if (fill_valid && fill_beat)
        entry_ready1[fill_entry] <= 1'b1;
      if (allocate) begin
        entry_valid[free_index] <= 1'b1;
        entry_sent[free_index] <= bypass;
        entry_ready0[free_index] <= !push_later;
        entry_ready1[free_index] <= !push_later;
        entry_blocked[free_index] <= same_address;
        entry_older[free_index] <= entry_valid & ~leaving;
        for (int i = 0; i < DEPTH; i++)
          entry_older[i][free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_class[free_index] <= push_class;
      entry_write[free_index] <= push_write;
      entry_addr[free_index] <= push_addr;
      entry_tag[free_index] <= push_tag;
      entry_mask0[free_index] <= push_mask0;
      entry_mask1[free_index] <= push_mask1;
      if (!push_later) begin
        entry_data0[free_index] <= push_data0;
        entry_data1[free_index] <= push_data1;
      end
    end
    if (fill_valid && !fill_beat)
      entry_data0[fill_entry] <= fill_data;
    if (fill_valid && fill_beat)
      entry_data1[fill_entry] <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_entry <= '0;
    end else if (load_second) begin
      second_pending <= 1'b0;
    end else if (load_first && entry_write[choice]) begin
      second_pending <= 1'b1;
      second_entry <= choice;
    end else if (bypass && push_write) begin
      second_pending <= 1'b1;
      second_entry <= free_index;
    end
  end

  // tier port register
  logic         next_write;
  logic [39:0]  next_addr;
  logic [7:0]   next_tag;
  logic [255:0] next_data;
  logic [31:0]  next_mask;
  logic         next_last;

  always_comb begin
    next_write = push_write;
    next_addr = push_addr;
    next_tag = push_tag;
    next_data = push_data0;
    next_mask = push_mask0;
    next_last = !push_write;
    if (pick_second) begin
      next_write = 1'b1;
      next_addr = entry_addr[second_entry];
      next_tag = entry_tag[second_entry];
      next_data = entry_data1[second_entry];
      next_mask = entry_mask1[second_entry];
      next_last = 1'b1;
    end else if (pick_first) begin
      next_write = entry_write[choice];
      next_addr = entry_addr[choice];
      next_tag = entry_tag[choice];
      next_data = entry_data0[choice];
      next_mask = entry_mask0[choice];
      next_last = !entry_write[choice];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else if (port_free)
      cmd_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_last <= 1'b0;
    end else if (port_free && next_valid) begin
      cmd_write <= next_write;
      cmd_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && next_valid) begin
      cmd_addr <= next_addr;
      cmd_tag <= next_tag;
      cmd_data <= next_data;
      cmd_mask <= next_mask;
    end
  end

  assign idle = buffer_empty && !cmd_valid && !second_pending;

endmodule
