module rse_regs (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        clk_mc,
  input  logic        mc_rst_n,
  input  logic        mc_rst_n_raw,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        cfg_enable,
  output logic [7:0]  cfg_meta_base,

  output logic        rate_write,
  output logic        rate_target_lo,
  output logic        resume_write,

  input  logic        engine_ready,
  input  logic        engine_idle,
  input  logic        count_read,
  input  logic        count_write,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_swap,
  input  logic        count_error,
  input  logic        count_tracker_full,

  input  logic        status_source_lo,
  input  logic        status_draining,
  input  logic        status_switching,
  input  logic        status_paused
);

  // word addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_META_BASE = 10'h002;
  localparam logic [9:0] ADDR_RATE      = 10'h003;
  localparam logic [9:0] ADDR_RESUME    = 10'h004;
  localparam logic [9:0] ADDR_STATUS    = 10'h005;
  localparam logic [9:0] ADDR_CNT_READ  = 10'h008;
  localparam logic [9:0] ADDR_CNT_WRITE = 10'h009;
  localparam logic [9:0] ADDR_CNT_HIT   = 10'h00a;
  localparam logic [9:0] ADDR_CNT_MISS  = 10'h00b;
  localparam logic [9:0] ADDR_CNT_SWAP  = 10'h00c;
  localparam logic [9:0] ADDR_CNT_ERROR = 10'h00d;
  localparam logic [9:0] ADDR_CNT_TRACKER_FULL = 10'h00e;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_START,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  // clk_fab side

  bus_state_t  bus_state;
  logic [9:0]  bus_address;
  logic        bus_write;
  logic        ready;
  logic        address_phase;
  logic        access_legal;
  logic        mc_alive;
  logic        ack_fab;
  logic        request;
  logic        request_held;
  logic        start_crossing;
  logic [9:0]  cross_address;
  logic        cross_turn;
  logic        cross_write;
  logic [7:0]  cross_field;
  logic        cross_bit;

  logic        regfile_active;
  logic        acknowledge;
  logic [31:0] read_data_mc;

  assign address_phase = hsel && htrans[1] && hready;
  assign access_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;

  // the raw reset takes part so that the bus sees the clk_mc domain go down
  // within two clk_fab cycles, well inside the shortest reset
  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(0)) u_alive_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (regfile_active & mc_rst_n_raw),
    .q     (mc_alive)
  );

  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(0)) u_ack_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (ack_fab)
  );

  // the address and data of a crossing load without any reset in their enable, so
  // that a reset asserting at a clock edge cannot load them in part
  assign start_crossing = bus_state == BUS_START && !request && !request_held && !ack_fab && mc_alive;

  // bus interface
  bus_state_t  bus_state_next;
  logic        ready_next;
  logic        resp_next;
  logic        capture_address;
  logic        capture_read_data;

  always_comb begin
    bus_state_next = bus_state;
    ready_next = ready;
    resp_next = hresp;
    capture_address = 1'b0;
    capture_read_data = 1'b0;
    case (bus_state)
      BUS_START: begin
        if (start_crossing) begin
          bus_state_next = BUS_WAIT;
        end else if (!mc_alive) begin
          bus_state_next = BUS_ERROR;
          resp_next = 1'b1;
        end
      end
      // a reset of the clk_mc domain wins over an acknowledge on its way back,
      // because the write it acknowledges is cleared by that reset
      BUS_WAIT: begin
        if (!mc_alive) begin
          bus_state_next = BUS_ERROR;
          resp_next = 1'b1;
        end else if (ack_fab) begin
          bus_state_next = BUS_IDLE;
          ready_next = 1'b1;
          capture_read_data = 1'b1;
        end
      end
      BUS_ERROR: begin
        bus_state_next = BUS_ERROR_END;
        ready_next = 1'b1;
      end
      default: begin
        bus_state_next = BUS_IDLE;
        ready_next = 1'b1;
        resp_next = 1'b0;
        if (address_phase && ready) begin
          capture_address = 1'b1;
          ready_next = 1'b0;
          if (access_legal && mc_alive) begin
            bus_state_next = BUS_START;
          end else begin
            bus_state_next = BUS_ERROR;
            resp_next = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      bus_state <= BUS_IDLE;
      hresp <= 1'b0;
      ready <= 1'b0;
    end else begin
      bus_state <= bus_state_next;
      hresp <= resp_next;
      ready <= ready_next;
    end
  end

  // hreadyout falls with the reset, so no transfer is taken before the bus
  // interface has left reset. it is read by nothing inside, which follows its
  // copy ready instead.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n)
      hreadyout <= 1'b0;
    else
      hreadyout <= ready_next;
  end

  always_ff @(posedge clk_fab) begin
    if (capture_address) begin
      bus_address <= haddr[11:2];
      bus_write <= hwrite;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n)
      hrdata <= '0;
    else if (capture_read_data)
      hrdata <= bus_write ? '0 : read_data_mc;
  end

  // request half of the handshake. fab_rst_n clears the request, so that no
  // crossing starts once the master has stopped driving its data, and
  // request_held, set an edge after it and kept through fab_rst_n, raises it
  // again after that reset, so that a started crossing holds its request,
  // address and data until acknowledged. a reset of the clk_mc domain clears
  // both once mc_alive has fallen.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n || !mc_alive || (request && ack_fab))
      request <= 1'b0;
    else if (start_crossing || request_held)
      request <= 1'b1;
  end

  always_ff @(posedge clk_fab) begin
    if (!mc_alive || (request_held && ack_fab))
      request_held <= 1'b0;
    else if (request)
      request_held <= 1'b1;
  end

  // the turn changes as a crossing ends, so that the clk_mc side can tell a request
  // raised again after fab_rst_n from a new one
  always_ff @(posedge clk_fab) begin
    if (!mc_alive)
      cross_turn <= 1'b0;
    else if (request_held && ack_fab)
      cross_turn <= !cross_turn;
  end

  always_ff @(posedge clk_fab) begin
    if (start_crossing) begin
      cross_address <= bus_address;
      cross_write <= bus_write;
      cross_field <= hwdata[27:20];
      cross_bit <= hwdata[0];
    end
  end

  // clk_mc side

  logic        request_mc;
  logic        taken_valid;
  logic        taken_turn;
  logic        repeated;
  logic        regfile_reset;
  logic        access;
  logic        write_access;
  logic        ctrl_enable;
  logic [7:0]  meta_base;
  logic        rate_lo;
  logic [31:0] count_read_value;
  logic [31:0] count_write_value;
  logic [31:0] count_hit_value;
  logic [31:0] count_miss_value;
  logic [31:0] count_swap_value;
  logic [31:0] count_error_value;
  logic [31:0] count_tracker_full_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(0)) u_request_sync (
    .clk   (clk_mc),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_mc)
  );

  // the register file stays in reset until it has seen the request low, so
  // a request left over from before mc_rst_n is never taken
  always_ff @(posedge clk_mc) begin
    if (!mc_rst_n) begin
      regfile_active <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!regfile_active) begin
      regfile_active <= !request_mc;
    end else if (request_mc && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_mc && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // fab_rst_n can drop a request before its acknowledge is seen, and the request
  // comes back after that reset. one whose turn was already taken is acknowledged
  // again but not carried out.
  always_ff @(posedge clk_mc) begin
    if (regfile_reset) begin
      taken_valid <= 1'b0;
      taken_turn <= 1'b0;
    end else if (access) begin
      taken_valid <= 1'b1;
      taken_turn <= cross_turn;
    end
  end

  assign regfile_reset = !mc_rst_n || !regfile_active;
  assign repeated = taken_valid && taken_turn == cross_turn;
  assign access = regfile_active && request_mc && !acknowledge && !repeated;
  assign write_access = access && cross_write;

  // configuration
  always_ff @(posedge clk_mc) begin
    if (regfile_reset) begin
      ctrl_enable <= 1'b0;
      meta_base <= '0;
      rate_lo <= 1'b0;
      rate_write <= 1'b0;
      resume_write <= 1'b0;
    end else begin
      rate_write <= 1'b0;
      resume_write <= 1'b0;
      if (write_access && cross_address == ADDR_CTRL)
        ctrl_enable <= cross_bit;
      if (write_access && cross_address == ADDR_META_BASE && !ctrl_enable)
        meta_base <= cross_field;
      if (write_access && cross_address == ADDR_RATE) begin
        rate_lo <= cross_bit;
        rate_write <= 1'b1;
      end
      if (write_access && cross_address == ADDR_RESUME)
        resume_write <= cross_bit;
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_meta_base = meta_base;
  assign rate_target_lo = rate_lo;

  // event counters
  // a write clears its counter and drops an event of the same cycle
  rse_counter #(.WIDTH(32)) u_count_read (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_READ)),
    .count (count_read),
    .value (count_read_value)
  );

  rse_counter #(.WIDTH(32)) u_count_write (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_WRITE)),
    .count (count_write),
    .value (count_write_value)
  );

  rse_counter #(.WIDTH(32)) u_count_hit (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_HIT)),
    .count (count_hit),
    .value (count_hit_value)
  );

  rse_counter #(.WIDTH(32)) u_count_miss (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_MISS)),
    .count (count_miss),
    .value (count_miss_value)
  );

  rse_counter #(.WIDTH(32)) u_count_swap (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_SWAP)),
    .count (count_swap),
    .value (count_swap_value)
  );

  rse_counter #(.WIDTH(32)) u_count_error (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_ERROR)),
    .count (count_error),
    .value (count_error_value)
  );

  rse_counter #(.WIDTH(32)) u_count_tracker_full (
    .clk   (clk_mc),
    .clear (regfile_reset || (write_access && cross_address == ADDR_CNT_TRACKER_FULL)),
    .count (count_tracker_full),
    .value (count_tracker_full_value)
  );

  // read data, held from the access until the next one, through mc_rst_n too,
  // so that an acknowledged read returns its word
  assign status_value = {26'd0, engine_idle, status_paused, status_switching,
                         status_draining, status_source_lo, engine_ready};

  always_comb begin
    case (cross_address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {31'd0, ctrl_enable};
      ADDR_META_BASE: read_value = {4'd0, meta_base, 20'd0};
      ADDR_RATE:      read_value = {31'd0, rate_lo};
      ADDR_STATUS:    read_value = status_value;
      ADDR_CNT_READ:  read_value = count_read_value;
      ADDR_CNT_WRITE: read_value = count_write_value;
      ADDR_CNT_HIT:   read_value = count_hit_value;
      ADDR_CNT_MISS:  read_value = count_miss_value;
      ADDR_CNT_SWAP:  read_value = count_swap_value;
      ADDR_CNT_ERROR: read_value = count_error_value;
      ADDR_CNT_TRACKER_FULL: read_value = count_tracker_full_value;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk_mc) begin
    if (access)
      read_data_mc <= cross_write ? '0 : read_value;
  end

endmodule
