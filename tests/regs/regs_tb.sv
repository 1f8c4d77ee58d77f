`timescale 1ns/1ps

module regs_tb;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] META_BASE = 12'h008;
  localparam logic [11:0] RATE      = 12'h00c;
  localparam logic [11:0] RESUME    = 12'h010;
  localparam logic [11:0] STATUS    = 12'h014;
  localparam logic [11:0] CNT_READ  = 12'h020;
  localparam logic [11:0] CNT_HIT   = 12'h028;
  localparam logic [11:0] CNT_ERROR = 12'h034;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam realtime FAB_PERIOD = 2.5ns;

  // clocks with random phases, clk_mc_hi at 850 or 900 MHz (+hi_mhz=850 or 900)
  logic clk_fab = 1'b0;
  logic clk_mc_hi = 1'b0;
  logic clk_mc_lo = 1'b0;
  int hi_mhz;
  realtime hi_half_period;

  initial begin
    if (!$value$plusargs("hi_mhz=%d", hi_mhz))
      hi_mhz = $urandom_range(1, 0) ? 900 : 850;
    if (hi_mhz != 850 && hi_mhz != 900)
      $fatal(1, "clk_mc_hi of %0d MHz is neither bin", hi_mhz);
    hi_half_period = hi_mhz == 900 ? 0.556ns : 0.588ns;
    $display("clk_mc_hi at %0d MHz", hi_mhz);
    fork
      begin
        #($urandom_range(2499, 0) * 1ps);
        forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
      end
      begin
        #($urandom_range(1111, 0) * 1ps);
        forever #(hi_half_period) clk_mc_hi = ~clk_mc_hi;
      end
      begin
        #($urandom_range(1665, 0) * 1ps);
        forever #0.833ns clk_mc_lo = ~clk_mc_lo;
      end
    join
  end

  // periphery under test
  logic        fab_rst_pin_n;
  logic        mc_rst_pin_n;
  logic        fab_rst_n;
  logic        mc_rst_n;
  logic        clk_mc;
  logic        select_lo;
  logic        mux_source_lo;
  logic        mux_switching;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        cfg_enable;
  logic [7:0]  cfg_meta_base;
  logic        rate_write;
  logic        rate_target_lo;
  logic        resume_write;
  logic        engine_ready = 1'b0;
  logic        engine_idle = 1'b1;
  logic [5:0]  count_events = '0;
  logic        hold_requests;
  logic        hold_ports;
  logic        status_source_lo;
  logic        status_draining;
  logic        status_switching;
  logic        status_paused;

  rse_rst_sync u_fab_rst_sync (
    .clk       (clk_fab),
    .rst_n_in  (fab_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (fab_rst_n)
  );

  rse_clk_mux u_clk_mux (
    .clk_hi    (clk_mc_hi),
    .clk_lo    (clk_mc_lo),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .rst_n     (mc_rst_pin_n),
    .select_lo (select_lo),
    .clk_out   (clk_mc),
    .source_lo (mux_source_lo),
    .switching (mux_switching)
  );

  rse_rst_sync u_mc_rst_sync (
    .clk       (clk_mc),
    .rst_n_in  (mc_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (mc_rst_n)
  );

  rse_regs u_regs (
    .clk_fab          (clk_fab),
    .fab_rst_n        (fab_rst_n),
    .clk_mc           (clk_mc),
    .mc_rst_n         (mc_rst_n),
    .mc_rst_n_raw     (mc_rst_pin_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .cfg_enable       (cfg_enable),
    .cfg_meta_base    (cfg_meta_base),
    .rate_write       (rate_write),
    .rate_target_lo   (rate_target_lo),
    .resume_write     (resume_write),
    .engine_ready     (engine_ready),
    .engine_idle      (engine_idle),
    .count_read       (count_events[0]),
    .count_write      (count_events[1]),
    .count_hit        (count_events[2]),
    .count_miss       (count_events[3]),
    .count_swap       (count_events[4]),
    .count_error      (count_events[5]),
    .count_tracker_full (1'b0),
    .status_source_lo (status_source_lo),
    .status_draining  (status_draining),
    .status_switching (status_switching),
    .status_paused    (status_paused)
  );

  rse_rate u_rate (
    .clk              (clk_mc),
    .rst_n            (mc_rst_n),
    .rate_write       (rate_write),
    .rate_target_lo   (rate_target_lo),
    .resume_write     (resume_write),
    .engine_idle      (engine_idle),
    .mux_source_lo    (mux_source_lo),
    .mux_switching    (mux_switching),
    .hold_requests    (hold_requests),
    .hold_ports       (hold_ports),
    .select_lo        (select_lo),
    .status_source_lo (status_source_lo),
    .status_draining  (status_draining),
    .status_switching (status_switching),
    .status_paused    (status_paused)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s at %t", message, $realtime);
  endtask

  // one AHB-Lite transfer, address phase then data phase. address_edge is the
  // clk_fab edge that takes the address and end_edge the one that ends the data
  // phase with HREADYOUT high.
  realtime address_edge;
  realtime end_edge;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output int response, output logic [31:0] read_data);
    int waits;
    @(posedge clk_fab);
    #0.1ns;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do @(posedge clk_fab); while (hreadyout !== 1'b1);
    address_edge = $realtime;
    #0.1ns;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    response = RESP_OKAY;
    forever begin
      @(posedge clk_fab);
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        response = RESP_ERROR;
        @(posedge clk_fab);
        end_edge = $realtime;
        if (hresp !== 1'b1 || hreadyout !== 1'b1)
          fail("error response is not two cycles");
        break;
      end
      if (hreadyout === 1'b1) begin
        end_edge = $realtime;
        if (hresp !== 1'b0)
          fail("one-cycle error response");
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail("transfer never completed");
        break;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int response;
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'b010, response, unused);
    if (response != RESP_OKAY)
      fail($sformatf("write of %03h ended with ERROR", address));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected);
    int response;
    logic [31:0] value;
    transfer(1'b0, address, '0, 3'b010, response, value);
    if (response != RESP_OKAY)
      fail($sformatf("read of %03h ended with ERROR", address));
    else if (value !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_error(logic write, logic [11:0] address, logic [2:0] size);
    int response;
    logic [31:0] unused;
    transfer(write, address, 32'hffff_ffff, size, response, unused);
    if (response != RESP_ERROR)
      fail($sformatf("access to %03h of size %0d did not end with ERROR", address, size));
  endtask

  task automatic pulse_events(int index, int count);
    repeat (count) begin
      @(posedge clk_mc);
      #0.05ns;
      count_events[index] = 1'b1;
      @(posedge clk_mc);
      #0.05ns;
      count_events[index] = 1'b0;
    end
  endtask

  // wait for the clk_mc domain to answer again after a reset
  realtime longest_error_window = 0.0ns;

  task automatic wait_alive();
    int response;
    logic [31:0] value;
    realtime release_time;
    realtime start_time;
    release_time = $realtime;
    for (int attempt = 0; attempt < 20; attempt++) begin
      start_time = $realtime;
      transfer(1'b0, ID, '0, 3'b010, response, value);
      if (response == RESP_OKAY) begin
        if (value !== ID_VALUE)
          fail("ID wrong after reset");
        if (start_time - release_time > longest_error_window)
          longest_error_window = start_time - release_time;
        return;
      end
    end
    fail("clk_mc domain never answered after reset");
  endtask

  task automatic check_status(logic [5:0] expected);
    check_register(STATUS, {26'd0, expected});
  endtask

  task automatic wait_status(logic [5:0] expected, int limit);
    int response;
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      transfer(1'b0, STATUS, '0, 3'b010, response, value);
      if (response == RESP_OKAY && value[5:0] === expected)
        return;
    end
    fail($sformatf("STATUS never reached %06b", expected));
  endtask

  logic [11:0] unmapped [5] = '{12'h018, 12'h01c, 12'h038, 12'h100, 12'hffc};

  // every register, written and read back
  task automatic test_register_map();
    check_register(ID, ID_VALUE);
    check_register(CTRL, 32'h0);
    check_register(META_BASE, 32'h0);
    check_register(RATE, 32'h0);
    check_register(RESUME, 32'h0);
    for (int index = 0; index < 6; index++)
      check_register(CNT_READ + 12'(4 * index), 32'h0);

    write_register(ID, 32'h1234_5678);
    check_register(ID, ID_VALUE);

    write_register(META_BASE, 32'hffff_ffff);
    check_register(META_BASE, 32'h0ff0_0000);
    if (cfg_meta_base !== 8'hff)
      fail("cfg_meta_base does not follow META_BASE");
    write_register(META_BASE, 32'h0a50_0000);
    check_register(META_BASE, 32'h0a50_0000);

    write_register(CTRL, 32'hffff_fffe);
    check_register(CTRL, 32'h0);
    write_register(CTRL, 32'h0000_0001);
    check_register(CTRL, 32'h1);
    if (cfg_enable !== 1'b1)
      fail("cfg_enable does not follow CTRL");
    write_register(META_BASE, 32'h0330_0000);
    check_register(META_BASE, 32'h0a50_0000);
    write_register(CTRL, 32'h0);
    check_register(CTRL, 32'h0);
    write_register(META_BASE, 32'h0330_0000);
    check_register(META_BASE, 32'h0330_0000);

    write_register(RESUME, 32'hffff_ffff);
    check_register(RESUME, 32'h0);
    write_register(STATUS, 32'hffff_ffff);

    // unmapped words read 0 and keep nothing
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff);
      check_register(unmapped[index], 32'h0);
    end

    // counters
    for (int index = 0; index < 6; index++) begin
      pulse_events(index, index + 3);
      check_register(CNT_READ + 12'(4 * index), 32'(index + 3));
    end
    for (int index = 0; index < 6; index++) begin
      write_register(CNT_READ + 12'(4 * index), 32'hffff_ffff);
      check_register(CNT_READ + 12'(4 * index), 32'h0);
    end
  endtask

  // status bits and the rate sequence hi, lo, hi
  task automatic test_rate();
    engine_ready = 1'b1;
    engine_idle = 1'b1;
    check_status(6'b100001);

    write_register(RATE, 32'h0);
    check_register(RATE, 32'h0);
    check_status(6'b100001);

    engine_idle = 1'b0;
    write_register(RATE, 32'h1);
    check_register(RATE, 32'h1);
    check_status(6'b000101);
    if (hold_requests !== 1'b1 || hold_ports !== 1'b0)
      fail("drain does not hold requests alone");
    engine_idle = 1'b1;
    wait_status(6'b110011, 20);
    if (hold_ports !== 1'b1 || select_lo !== 1'b1)
      fail("ports not held while paused on clk_mc_lo");
    write_register(RESUME, 32'h0);
    check_status(6'b110011);
    write_register(RESUME, 32'h1);
    check_status(6'b100011);
    if (hold_requests !== 1'b0 || hold_ports !== 1'b0)
      fail("hold not released by RESUME");

    write_register(RATE, 32'h0);
    wait_status(6'b110001, 20);
    write_register(RESUME, 32'h1);
    check_status(6'b100001);
  endtask

  task automatic test_bad_accesses();
    write_register(CTRL, 32'h1);
    expect_error(1'b1, CTRL, 3'b000);
    expect_error(1'b1, CTRL, 3'b001);
    expect_error(1'b1, CTRL, 3'b011);
    expect_error(1'b0, ID, 3'b000);
    expect_error(1'b0, 12'h005, 3'b010);
    expect_error(1'b1, 12'h006, 3'b010);
    check_register(CTRL, 32'h1);
    write_register(CTRL, 32'h0);
  endtask

  // an access while the clk_mc domain is in reset, and writes cut by mc_rst_n
  task automatic test_mc_reset();
    write_register(CTRL, 32'h1);
    #($urandom_range(3000, 0) * 1ps);
    mc_rst_pin_n = 1'b0;
    expect_error(1'b0, ID, 3'b010);
    expect_error(1'b1, CTRL, 3'b010);
    #10ns;
    mc_rst_pin_n = 1'b1;
    wait_alive();
    check_register(CTRL, 32'h0);

    for (int offset = 0; offset < 16; offset++) begin
      int response;
      logic [31:0] unused;
      fork
        transfer(1'b1, META_BASE, 32'h0550_0000, 3'b010, response, unused);
        begin
          repeat (offset) @(posedge clk_fab);
          #($urandom_range(2400, 100) * 1ps);
          mc_rst_pin_n = 1'b0;
          #10ns;
          mc_rst_pin_n = 1'b1;
        end
      join
      wait_alive();
      check_register(META_BASE, 32'h0);
    end
  endtask

  function automatic logic [31:0] reset_value(logic [11:0] address);
    return address == ID ? ID_VALUE : 32'h0;
  endfunction

  // value that the register file holds, seen at its outputs
  function automatic logic [31:0] held_value(logic [11:0] address);
    case (address)
      CTRL:      return {31'd0, cfg_enable};
      META_BASE: return {4'd0, cfg_meta_base, 20'd0};
      default:   return 32'h0;
    endcase
  endfunction

  task automatic pulse_mc_reset();
    mc_rst_pin_n = 1'b0;
    #10ns;
    mc_rst_pin_n = 1'b1;
    wait_alive();
  endtask

  // mc_rst_n of minimum length at several phases of every clk_fab cycle of one
  // access, from its address phase to one cycle past its undisturbed end. An
  // access that has not ended when the reset asserts must end with ERROR, except
  // that one ending within three clk_fab edges of the assertion may end either
  // way, because the bus side sees the reset through a two-flop synchronizer.
  localparam int SWEEP_PHASES = 5;
  localparam int SYNC_EDGES = 3;

  task automatic sweep_mc_reset(string name, logic write, logic [11:0] address, logic [31:0] data);
    int response;
    logic [31:0] value;
    int cycles;
    int accesses = 0;
    int error_count = 0;
    int okay_count = 0;
    int same_cycle = 0;
    int crossing = 0;
    int acknowledged = 0;
    int late_okay = 0;
    int misses = 0;

    // undisturbed length
    transfer(write, address, data, 3'b010, response, value);
    if (response != RESP_OKAY)
      fail($sformatf("%s ended with ERROR without a reset", name));
    cycles = int'((end_edge - address_edge) / FAB_PERIOD);
    pulse_mc_reset();

    for (int cycle = 0; cycle <= cycles + 1; cycle++) begin
      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
        logic [31:0] expected;
        logic [31:0] held;
        realtime assert_time;
        realtime end_delay;
        realtime after_address;
        logic request_seen;
        logic acknowledge_seen;
        string where;

        // counter value to read back
        expected = reset_value(address);
        if (address == CNT_HIT) begin
          expected = 32'(1 + accesses % 7);
          pulse_events(2, 1 + accesses % 7);
        end

        // the offset never lands on a clk_fab edge, so the cycle of the assertion is exact
        fork
          transfer(write, address, data, 3'b010, response, value);
          begin
            @(posedge clk_fab);
            repeat (cycle) @(posedge clk_fab);
            #((phase * 500 + $urandom_range(499, 1)) * 1ps);
            assert_time = $realtime;
            request_seen = u_regs.request;
            acknowledge_seen = u_regs.acknowledge;
            held = held_value(address);
            mc_rst_pin_n = 1'b0;
            #10ns;
            mc_rst_pin_n = 1'b1;
          end
        join

        accesses++;
        end_delay = end_edge - assert_time;
        after_address = assert_time - address_edge;
        where = $sformatf("%s (offset %03h), mc_rst_n asserted %.2f ns after the address was taken, access ended %.2f ns after it",
                          name, address, after_address / 1ns, end_delay / 1ns);
        if (request_seen === 1'b1)
          crossing++;
        if (acknowledge_seen === 1'b1)
          acknowledged++;
        if (response == RESP_ERROR)
          error_count++;
        else
          okay_count++;
        if (end_delay > 0.0ns && end_delay < SYNC_EDGES * FAB_PERIOD)
          same_cycle++;

        // response against the time of the assertion
        if (end_delay < 0.0ns && response != RESP_OKAY) begin
          fail($sformatf("ERROR before the reset: %s", where));
          misses++;
        end
        if (end_delay > SYNC_EDGES * FAB_PERIOD && response == RESP_OKAY) begin
          late_okay++;
          fail($sformatf("OKAY after the reset: %s, request %b, acknowledge %b at the assertion",
                         where, request_seen, acknowledge_seen));
          misses++;
        end

        // what an OKAY carried
        if (response == RESP_OKAY && !write && value !== expected) begin
          fail($sformatf("read returned %08h, expected %08h: %s", value, expected, where));
          misses++;
        end
        if (response == RESP_OKAY && write && held !== (data & (address == CTRL ? 32'h1 : 32'h0ff0_0000))) begin
          fail($sformatf("write reported done but not held when mc_rst_n asserted (%08h): %s", held, where));
          misses++;
        end

        // no write outlives the reset
        wait_alive();
        transfer(1'b0, address, '0, 3'b010, response, value);
        if (response != RESP_OKAY || value !== reset_value(address)) begin
          fail($sformatf("after the reset %03h reads %08h with response %0d, expected %08h: %s",
                         address, value, response, reset_value(address), where));
          misses++;
        end
      end
    end

    $display("mc_rst_n sweep, %s: %0d accesses over %0d clk_fab cycles x %0d phases, %0d ERROR, %0d OKAY (%0d after three clk_fab edges), %0d ended within three clk_fab edges of the assertion, %0d with the request crossing, %0d with the acknowledge high, %0d failed checks",
             name, accesses, cycles + 2, SWEEP_PHASES, error_count, okay_count, late_okay, same_cycle, crossing, acknowledged, misses);
    if (error_count == 0 || okay_count == 0 || crossing == 0 || crossing == accesses || acknowledged == 0)
      fail($sformatf("mc_rst_n sweep of %s does not cover both sides of the crossing", name));
  endtask

  // fab_rst_n in each cycle of a write crossing
  task automatic test_fab_reset();
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [31:0] value;
    int response;
    logic request_seen;
    logic write_done;
    int crossing_resets = 0;
    old_value = 8'h5a;
    write_register(META_BASE, {4'd0, old_value, 20'd0});
    for (int offset = 0; offset < 16; offset++) begin
      new_value = ~old_value;
      request_seen = 1'b0;
      write_done = 1'b0;
      fork
        begin
          fork
            begin
              transfer(1'b1, META_BASE, {4'd0, new_value, 20'd0}, 3'b010, response, value);
              write_done = 1'b1;
            end
          join_none
          repeat (offset) @(posedge clk_fab);
          #($urandom_range(2400, 100) * 1ps);
          request_seen = u_regs.request;
          fab_rst_pin_n = 1'b0;
          disable fork;
          #0.1ns;
          hsel = 1'b0;
          htrans = 2'b00;
          #10ns;
          fab_rst_pin_n = 1'b1;
        end
      join

      // first cycle after the reset pin releases
      transfer(1'b0, META_BASE, '0, 3'b010, response, value);
      if (response != RESP_OKAY)
        fail("read after fab_rst_n ended with ERROR");
      if (value[27:20] !== old_value && value[27:20] !== new_value)
        fail($sformatf("META_BASE %02h is neither %02h nor %02h", value[27:20], old_value, new_value));
      if ((request_seen || write_done) && value[27:20] !== new_value)
        fail("a write that had begun to cross was lost in fab_rst_n");
      if (value[31:28] !== 4'd0 || value[19:0] !== 20'd0)
        fail("META_BASE reads bits outside 27:20");
      if (request_seen)
        crossing_resets++;
      old_value = value[27:20];
    end
    $display("fab_rst_n in 16 cycles of a write, %0d of them after the request rose", crossing_resets);
    if (crossing_resets < 2 || crossing_resets > 14)
      fail("fab_rst_n offsets do not cover both sides of the request");
  endtask

  // register file accesses, sampled between clk_mc edges where the strobes are
  // settled. an event is lost when it falls in the cycle of a CNT_HIT write.
  int access_count = 0;
  int write_access_count = 0;
  int hit_events = 0;
  int hit_events_at_clear = -1;
  realtime write_access_times [$];
  realtime read_access_time;

  always @(negedge clk_mc) begin
    if (u_regs.write_access === 1'b1) begin
      write_access_count++;
      write_access_times.push_back($realtime);
      if (write_access_count == 1)
        hit_events_at_clear = hit_events + (count_events[2] === 1'b1);
    end else if (u_regs.access === 1'b1) begin
      read_access_time = $realtime;
    end
    if (u_regs.access === 1'b1)
      access_count++;
    if (count_events[2] === 1'b1)
      hit_events++;
  end

  // hit events every second clk_mc cycle while enabled
  logic hit_events_on = 1'b0;

  always begin
    wait (hit_events_on);
    @(posedge clk_mc);
    #0.05ns;
    count_events[2] = 1'b1;
    @(posedge clk_mc);
    #0.05ns;
    count_events[2] = 1'b0;
  end

  function automatic string clock_name();
    return mux_source_lo ? "clk_mc_lo at 600 MHz" : $sformatf("clk_mc_hi at %0d MHz", hi_mhz);
  endfunction

  // fab_rst_n of 10 or 12 ns from the first data-phase cycle of a write
  // (cycle -1) to the third clk_fab cycle after the edge where its crossing
  // begins, at FAB_RESET_PHASES phases of each
  localparam int FAB_RESET_PHASES = 8;

  int fab_crossed;
  int fab_not_crossed;
  int fab_twice;
  int fab_lost;
  int fab_misses;

  task automatic fab_reset_write(string name, logic [11:0] address, int cycle, int phase);
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    int response;
    realtime length;
    realtime crossing_edge;
    realtime assert_time;
    realtime offset;
    logic crossed;
    int expected_count;
    string where;
    string takes;
    int misses = 0;

    // start value
    old_value = 8'h5a ^ 8'(cycle * FAB_RESET_PHASES + phase);
    new_value = ~old_value;
    if (address == CNT_HIT) begin
      data = 32'hffff_ffff;
      write_register(CNT_HIT, '0);
    end else begin
      data = {4'd0, new_value, 20'd0};
      write_register(address, {4'd0, old_value, 20'd0});
    end

    access_count = 0;
    write_access_count = 0;
    hit_events = 0;
    hit_events_at_clear = -1;
    write_access_times.delete();
    read_access_time = 0.0ns;
    hit_events_on = 1'b1;
    repeat (4) @(posedge clk_fab);

    // the offset never lands on a clk_fab edge
    length = phase % 4 == 3 ? 12ns : 10ns;
    offset = (phase * 312 + $urandom_range(292, 20)) * 1ps;
    address_edge = 0.0ns;
    fork
      begin
        fork
          transfer(1'b1, address, data, 3'b010, response, value);
        join_none
        wait (address_edge > 0.0ns);
        crossing_edge = address_edge + FAB_PERIOD;
        #((cycle + 1) * FAB_PERIOD + offset);
        fab_rst_pin_n = 1'b0;
        assert_time = $realtime;
        disable fork;
        #0.1ns;
        hsel = 1'b0;
        htrans = 2'b00;
        #(length - 0.1ns);
        fab_rst_pin_n = 1'b1;
        hit_events_on = 1'b0;
      end
    join

    // first access after the reset
    transfer(1'b0, address, '0, 3'b010, response, value);
    repeat (4) @(posedge clk_fab);

    crossed = assert_time > crossing_edge;
    where = $sformatf("%s at %s, fab_rst_n of %.0f ns asserted %.3f ns after the crossing edge (cycle %0d, phase %0d)",
                      name, clock_name(), length / 1ns, (assert_time - crossing_edge) / 1ns, cycle, phase);
    takes = "";
    foreach (write_access_times[index])
      takes = {takes, $sformatf(" %.3f", (write_access_times[index] - crossing_edge) / 1ns)};
    if (crossed)
      fab_crossed++;
    else
      fab_not_crossed++;

    // accesses taken
    if (write_access_count > 1) begin
      fab_twice++;
      fail($sformatf("write taken %0d times (at%s ns from the crossing edge): %s", write_access_count, takes, where));
      misses++;
    end else if (crossed && write_access_count == 0) begin
      fab_lost++;
      fail($sformatf("a write that had begun to cross was never taken: %s", where));
      misses++;
    end else if (!crossed && write_access_count != 0) begin
      fail($sformatf("a write cut before its crossing began was taken (at%s ns from the crossing edge): %s", takes, where));
      misses++;
    end
    if (access_count != write_access_count + 1) begin
      fail($sformatf("%0d accesses for %0d takes of the write and one read: %s", access_count, write_access_count, where));
      misses++;
    end
    if (write_access_count > 0 && access_count == write_access_count + 1 && read_access_time < write_access_times[0]) begin
      fail($sformatf("the read after the reset was taken before the write: %s", where));
      misses++;
    end

    // value read back
    if (response != RESP_OKAY) begin
      fail($sformatf("read after fab_rst_n ended with ERROR: %s", where));
      misses++;
    end else if (address == CNT_HIT) begin
      expected_count = crossed ? hit_events - hit_events_at_clear : hit_events;
      if (crossed && write_access_count > 0 && expected_count == 0) begin
        fail($sformatf("no hit event after the clear: %s", where));
        misses++;
      end
      if (!(crossed && write_access_count == 0) && value !== 32'(expected_count)) begin
        fail($sformatf("CNT_HIT reads %0d, expected %0d events since the one clear: %s", value, expected_count, where));
        misses++;
      end
    end else if (value !== {4'd0, crossed ? new_value : old_value, 20'd0}) begin
      fail($sformatf("%03h reads %08h, expected the %s value: %s", address, value, crossed ? "new" : "old", where));
      misses++;
    end
    fab_misses += misses;
  endtask

  task automatic sweep_fab_reset();
    realtime period;
    realtime expected_period;
    fab_crossed = 0;
    fab_not_crossed = 0;
    fab_twice = 0;
    fab_lost = 0;
    fab_misses = 0;

    // clk_mc as selected by the mux
    @(posedge clk_mc);
    period = $realtime;
    @(posedge clk_mc);
    period = $realtime - period;
    expected_period = mux_source_lo ? 1.666ns : 2 * hi_half_period;
    if (period < expected_period - 0.01ns || period > expected_period + 0.01ns)
      fail($sformatf("clk_mc period %.3f ns is not that of %s", period / 1ns, clock_name()));

    for (int cycle = -1; cycle <= 2; cycle++)
      for (int phase = 0; phase < FAB_RESET_PHASES; phase++) begin
        fab_reset_write("write of CNT_HIT", CNT_HIT, cycle, phase);
        fab_reset_write("write of META_BASE", META_BASE, cycle, phase);
      end

    $display("fab_rst_n sweep, %s: %0d writes of CNT_HIT and META_BASE over 4 clk_fab cycles x %0d phases, %0d crossed, %0d did not, %0d taken twice, %0d lost, %0d failed checks",
             clock_name(), fab_crossed + fab_not_crossed, FAB_RESET_PHASES, fab_crossed, fab_not_crossed, fab_twice, fab_lost, fab_misses);
    if (fab_crossed == 0 || fab_not_crossed == 0)
      fail($sformatf("fab_rst_n sweep at %s does not cover both sides of the crossing edge", clock_name()));
  endtask

  // rate switch by register, with the engine idle
  task automatic switch_rate(logic to_lo);
    write_register(RATE, {31'd0, to_lo});
    wait_status({2'b11, 2'b00, to_lo, 1'b1}, 20);
    write_register(RESUME, 32'h1);
    check_status({2'b10, 2'b00, to_lo, 1'b1});
    if (mux_source_lo !== to_lo)
      fail("clk_mc source does not follow RATE");
  endtask

  // the resets start unknown and fall, as at power-up
  initial begin
    #1ps;
    fab_rst_pin_n = 1'b0;
    mc_rst_pin_n = 1'b0;
    #10ns;
    #($urandom_range(5000, 0) * 1ps);
    fab_rst_pin_n = 1'b1;
    #($urandom_range(5000, 0) * 1ps);
    mc_rst_pin_n = 1'b1;
    wait_alive();

    test_register_map();
    test_rate();
    test_bad_accesses();
    test_mc_reset();
    sweep_mc_reset("write of CTRL", 1'b1, CTRL, 32'h0000_0001);
    sweep_mc_reset("write of META_BASE", 1'b1, META_BASE, 32'h0a50_0000);
    sweep_mc_reset("read of ID", 1'b0, ID, '0);
    sweep_mc_reset("read of CNT_HIT", 1'b0, CNT_HIT, '0);
    test_fab_reset();
    sweep_fab_reset();
    switch_rate(1'b1);
    sweep_fab_reset();
    switch_rate(1'b0);
    check_register(ID, ID_VALUE);

    $display("accesses answered within %.1f ns of the mc_rst_n release", longest_error_window / 1ns);
    if (errors == 0)
      $display("REGS BENCH PASS");
    else
      $display("REGS BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
