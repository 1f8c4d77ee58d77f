module rse_issue
  import rse_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
      push_mask0 = swap_mask0;
      push_mask1 = swap_mask1;
      push_later = swap_write;
    end else if (meta_push) begin
      push_class = CLASS_META;
      push_write = meta_write;
      push_addr = meta_addr;
      push_tag = meta_tag;
      push_mask0 = meta_mask0;
      push_mask1 = meta_mask1;
    end
    // a swap read carries no data and a swap write takes its data from the
    // line buffer later, so the swap push does not steer the data
    if (meta_push) begin
      push_data0 = meta_data0;
      push_data1 = meta_data1;
    end
  end

  // selection by class, then age, and never past an older command to the same address
  logic                port_free;
  logic                command_valid;
  logic [DEPTH-1:0]    eligible;
  logic [DEPTH-1:0]    in_class;
  logic [DEPTH-1:0]    chosen;
  logic                have_choice;
  logic [EW-1:0]       choice;
  logic                buffer_empty;

  assign port_free = !command_valid || cmd_ready;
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

  // the choice does not wait for the port's ready, and the ready reaches only
  // the port register's enable and the last gate of each control bit below
  logic pick_second;
  logic pick_first;
  logic pick_bypass;
  logic next_valid;
  logic [DEPTH-1:0] leave_on_load;
  logic [DEPTH-1:0] leaving;
  logic bypass;

  assign pick_second = !hold_ports && second_pending && entry_ready1[second_entry];
  assign pick_first = !hold_ports && !second_pending && have_choice;
  assign pick_bypass = !hold_ports && !second_pending && buffer_empty && push && !push_later;
  assign next_valid = pick_second || pick_first || pick_bypass;
  assign bypass = port_free && pick_bypass;

  always_comb begin
    leave_on_load = '0;
    if (pick_second)
      leave_on_load[second_entry] = 1'b1;
    if (pick_first && !entry_write[choice])
      leave_on_load[choice] = 1'b1;
    leaving = port_free ? leave_on_load : '0;
  end

  // command buffer
  // a free entry takes the offered command in every cycle, so its wide fields
  // never wait for the push decision or the port's ready
  logic [DEPTH-1:0] same_swap;
  logic [DEPTH-1:0] same_meta;
  logic [DEPTH-1:0] same_host;
  logic [DEPTH-1:0] same_address;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_swap[i] = entry_valid[i] && entry_addr[i] == swap_addr;
      same_meta[i] = entry_valid[i] && entry_addr[i] == meta_addr;
      same_host[i] = entry_valid[i] && entry_addr[i] == host_addr;
    end
    same_address = swap_push ? same_swap : meta_push ? same_meta : same_host;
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
      if (port_free && pick_first && entry_write[choice])
        entry_sent[choice] <= 1'b1;
      if (fill_valid && !fill_beat)
        entry_ready0[fill_entry] <= 1'b1;
      if (fill_valid && fill_beat)
        entry_ready1[fill_entry] <= 1'b1;
      if (push) begin
        entry_valid[free_index] <= !(bypass && !push_write);
        entry_sent[free_index] <= bypass;
        entry_ready0[free_index] <= !push_later;
        entry_ready1[free_index] <= !push_later;
        entry_blocked[free_index] <= same_address & ~leaving;
        entry_older[free_index] <= entry_valid & ~leaving;
        for (int i = 0; i < DEPTH; i++)
          entry_older[i][free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!entry_valid[i]) begin
        entry_class[i] <= push_class;
        entry_write[i] <= push_write;
        entry_addr[i] <= push_addr;
        entry_tag[i] <= push_tag;
        entry_mask0[i] <= push_mask0;
        entry_mask1[i] <= push_mask1;
        entry_data0[i] <= push_data0;
        entry_data1[i] <= push_data1;
      end else if (fill_valid && fill_entry == EW'(i)) begin
        if (fill_beat)
          entry_data1[i] <= fill_data;
        else
          entry_data0[i] <= fill_data;
      end
    end
  end

  // the entry of a second beat is kept whenever none is pending, since it is
  // read only while one is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (port_free) begin
      if (pick_second)
        second_pending <= 1'b0;
      else if (pick_first ? entry_write[choice] : pick_bypass && push_write)
        second_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_pending)
      second_entry <= pick_first ? choice : free_index;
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

  // the pin falls as the reset asserts, and the logic inside reads a copy that the reset clears at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else if (port_free)
      cmd_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else if (port_free)
      command_valid <= next_valid;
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

  // the wide fields load whenever the port is free, and the late ready reaches
  // them through a clock gate to each byte instead of a tree of load enables, so
  // that each gate stands beside its registers. they are read only with cmd_valid.
  logic [4:0]  addr_clock;
  logic        tag_clock;
  logic [3:0]  mask_clock;
  logic [31:0] data_clock;

  rse_icg u_addr_gate [4:0] (
    .clk         (clk),
    .enable      ({5{port_free}}),
    .test_enable (scan_en),
    .gated_clk   (addr_clock)
  );

  rse_icg u_tag_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  rse_icg u_mask_gate [3:0] (
    .clk         (clk),
    .enable      ({4{port_free}}),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  rse_icg u_data_gate [31:0] (
    .clk         (clk),
    .enable      ({32{port_free}}),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge tag_clock)
    cmd_tag <= next_tag;

  for (genvar b = 0; b < 5; b++) begin : g_addr_byte
    always_ff @(posedge addr_clock[b])
      cmd_addr[8*b +: 8] <= next_addr[8*b +: 8];
  end

  for (genvar b = 0; b < 4; b++) begin : g_mask_byte
    always_ff @(posedge mask_clock[b])
      cmd_mask[8*b +: 8] <= next_mask[8*b +: 8];
  end

  for (genvar b = 0; b < 32; b++) begin : g_data_byte
    always_ff @(posedge data_clock[b])
      cmd_data[8*b +: 8] <= next_data[8*b +: 8];
  end

  assign idle = buffer_empty && !command_valid && !second_pending;

endmodule
