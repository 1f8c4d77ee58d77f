`timescale 1ns/1ps

module counters_tb;

  localparam int COUNTERS = 7;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CNT_FIRST = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;

  string names [COUNTERS] = '{"CNT_READ", "CNT_WRITE", "CNT_HIT", "CNT_MISS", "CNT_SWAP", "CNT_ERROR",
                              "CNT_TRACKER_FULL"};

  // clocks with random phases, clk_mc in both bins
  logic clk_fab = 1'b0;
  logic clk_mc = 1'b0;
  realtime mc_half_period;

  initial begin
    #1ps;
    fork
      begin
        #($urandom_range(2499, 0) * 1ps);
        forever #1.25ns clk_fab = ~clk_fab;
      end
      begin
        #($urandom_range(1665, 0) * 1ps);
        forever #(mc_half_period) clk_mc = ~clk_mc;
      end
    join
  end

  // register file under test
  logic        fab_rst_pin_n;
  logic        mc_rst_pin_n;
  logic        fab_rst_n;
  logic        mc_rst_n;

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
  logic [COUNTERS-1:0] events = '0;

  rse_rst_sync u_fab_rst_sync (
    .clk       (clk_fab),
    .rst_n_in  (fab_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (fab_rst_n)
  );

  rse_rst_sync u_mc_rst_sync (
    .clk       (clk_mc),
    .rst_n_in  (mc_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (mc_rst_n)
  );

  rse_regs u_regs (
    .clk_fab            (clk_fab),
    .fab_rst_n          (fab_rst_n),
    .clk_mc             (clk_mc),
    .mc_rst_n           (mc_rst_n),
    .mc_rst_n_raw       (mc_rst_pin_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .cfg_enable         (cfg_enable),
    .cfg_meta_base      (cfg_meta_base),
    .rate_write         (rate_write),
    .rate_target_lo     (rate_target_lo),
    .resume_write       (resume_write),
    .engine_ready       (1'b1),
    .engine_idle        (1'b1),
    .count_read         (events[0]),
    .count_write        (events[1]),
    .count_hit          (events[2]),
    .count_miss         (events[3]),
    .count_swap         (events[4]),
    .count_error        (events[5]),
    .count_tracker_full (events[6]),
    .status_source_lo   (1'b0),
    .status_draining    (1'b0),
    .status_switching   (1'b0),
    .status_paused      (1'b0)
  );

  int errors = 0;

  // the run script looks for MISS lines by counter name
  task automatic fail(string message);
    errors++;
    $display("MISS: %s at %.3f ns", message, $realtime / 1ns);
    $error("%s", message);
  endtask

  // event drivers
  typedef enum {EVENTS_OFF, EVENTS_EVERY, EVENTS_ALTERNATE, EVENTS_RANDOM, EVENTS_BUDGET} event_mode_t;

  event_mode_t mode [COUNTERS] = '{default: EVENTS_OFF};
  logic [COUNTERS-1:0] phase = '0;
  int budget [COUNTERS] = '{default: 0};
  longint shot_cycle [COUNTERS] = '{default: -1};
  longint mc_cycle = 0;

  // events change just after the edge that starts cycle mc_cycle, and the monitor takes them at
  // the edge that ends it
  always @(posedge clk_mc) begin
    #0.05ns;
    for (int index = 0; index < COUNTERS; index++) begin
      case (mode[index])
        EVENTS_EVERY:     events[index] = 1'b1;
        EVENTS_ALTERNATE: events[index] = mc_cycle[0] ^ phase[index];
        EVENTS_RANDOM:    events[index] = $urandom_range(1, 0);
        EVENTS_BUDGET: begin
          events[index] = budget[index] > 0 && $urandom_range(3, 0) != 0;
          if (events[index])
            budget[index]--;
        end
        default:          events[index] = 1'b0;
      endcase
      if (mc_cycle == shot_cycle[index])
        events[index] = 1'b1;
    end
  end

  // reference counts
  logic [31:0] expected [COUNTERS];
  logic        model_on = 1'b0;
  int          access_index = -1;
  logic        access_write = 1'b0;
  int          strobes = 0;
  longint      strobe_cycle = 0;
  logic [31:0] read_expected;
  longint      last_event_cycle [COUNTERS] = '{default: -1};
  longint      clear_cycle [COUNTERS] = '{default: -1};
  logic [COUNTERS-1:0] before_clear = '0;
  logic [COUNTERS-1:0] at_clear = '0;
  logic [COUNTERS-1:0] previous_events = '0;
  int          clears_in_run [COUNTERS] = '{default: 0};
  int          clears_between [COUNTERS] = '{default: 0};

  // the cycle in which the register file takes an access shows at no port, so the monitor takes
  // it white-box from u_regs.access, the strobe of a taken access, sampled at the edge ending it
  always @(posedge clk_mc) begin
    if (model_on) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear_cycle[index] == mc_cycle - 1) begin
          if (before_clear[index] && at_clear[index] && events[index])
            clears_in_run[index]++;
          if (before_clear[index] && !at_clear[index] && events[index])
            clears_between[index]++;
        end
      end

      if (u_regs.access === 1'b1) begin
        strobes++;
        strobe_cycle = mc_cycle;
        if (access_index >= 0 && !access_write)
          read_expected = expected[access_index];
      end else if (u_regs.access !== 1'b0) begin
        fail("access strobe unknown");
      end

      for (int index = 0; index < COUNTERS; index++) begin
        if (events[index])
          last_event_cycle[index] = mc_cycle;
        if (u_regs.access === 1'b1 && access_write && index == access_index) begin
          expected[index] = '0;
          clear_cycle[index] = mc_cycle;
          before_clear[index] = previous_events[index];
          at_clear[index] = events[index];
        end else if (events[index]) begin
          expected[index] = expected[index] + 32'd1;
        end
      end
    end
    previous_events = events;
    mc_cycle++;
  end

  // one AHB-Lite transfer, address phase then data phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output int response, output logic [31:0] read_data);
    int waits = 0;
    @(posedge clk_fab);
    #0.1ns;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    do @(posedge clk_fab); while (hreadyout !== 1'b1);
    #0.1ns;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    response = RESP_OKAY;
    read_data = 'x;
    forever begin
      @(posedge clk_fab);
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        response = RESP_ERROR;
        @(posedge clk_fab);
        if (hresp !== 1'b1 || hreadyout !== 1'b1)
          fail("error response is not two cycles");
        break;
      end
      if (hreadyout === 1'b1) begin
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

  function automatic logic [11:0] counter_address(int index);
    return CNT_FIRST + 12'(4 * index);
  endfunction

  // a write of any data clears the counter
  task automatic clear_counter(int index);
    int response;
    logic [31:0] unused;
    access_index = index;
    access_write = 1'b1;
    strobes = 0;
    transfer(1'b1, counter_address(index), $urandom(), response, unused);
    if (response != RESP_OKAY)
      fail($sformatf("%s write ended with ERROR", names[index]));
    else if (strobes != 1)
      fail($sformatf("%s write taken %0d times", names[index], strobes));
    access_index = -1;
  endtask

  // compared with the count before the cycle in which the access is taken
  task automatic check_counter(int index, string context_name, output longint taken_cycle);
    int response;
    logic [31:0] value;
    access_index = index;
    access_write = 1'b0;
    strobes = 0;
    transfer(1'b0, counter_address(index), '0, response, value);
    taken_cycle = strobe_cycle;
    if (response != RESP_OKAY)
      fail($sformatf("%s read ended with ERROR (%s)", names[index], context_name));
    else if (strobes != 1)
      fail($sformatf("%s read taken %0d times (%s)", names[index], strobes, context_name));
    else if (value !== read_expected)
      fail($sformatf("%s reads %08h, expected %08h (%s)", names[index], value, read_expected, context_name));
    access_index = -1;
  endtask

  task automatic check_all(string context_name);
    longint unused;
    for (int index = 0; index < COUNTERS; index++)
      check_counter(index, context_name, unused);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_mc);
    #0.1ns;
  endtask

  // values near 2^32 are put straight into the counter register, because counting to them takes too long
  task automatic deposit(int index, logic [31:0] value);
    case (index)
      0: u_regs.u_count_read.value = value;
      1: u_regs.u_count_write.value = value;
      2: u_regs.u_count_hit.value = value;
      3: u_regs.u_count_miss.value = value;
      4: u_regs.u_count_swap.value = value;
      5: u_regs.u_count_error.value = value;
      6: u_regs.u_count_tracker_full.value = value;
      default: fail("no such counter");
    endcase
    expected[index] = value;
  endtask

  // clear in the cycles of an event run
  task automatic test_clear(int index);
    longint unused;
    int trial = 0;
    while (trial < 40 && (clears_in_run[index] < 2 || clears_between[index] < 2)) begin
      mode[index] = EVENTS_RANDOM;
      wait_cycles($urandom_range(40, 10));
      phase[index] = $urandom_range(1, 0);
      case (trial % 3)
        0:       mode[index] = EVENTS_EVERY;
        1:       mode[index] = EVENTS_ALTERNATE;
        default: mode[index] = EVENTS_RANDOM;
      endcase
      clear_counter(index);
      wait_cycles($urandom_range(4, 1));
      mode[index] = EVENTS_OFF;
      wait_cycles($urandom_range(3, 0));
      check_counter(index, "events after a clear", unused);
      check_all($sformatf("after a clear of %s", names[index]));
      trial++;
    end
    if (clears_in_run[index] < 2)
      fail($sformatf("%s cleared fewer than twice in a run of events", names[index]));
    if (clears_between[index] < 2)
      fail($sformatf("%s cleared fewer than twice between two events", names[index]));
  endtask

  // one event makes the carry out of start_value. the crossing decides the cycle of the read, so
  // the event is placed by the latency of the last read from a clk_fab edge, and the distance
  // from the event to the read is what the monitor saw
  longint read_latency = 8;

  task automatic carry_read(int index, logic [31:0] start_value, logic by_events, int target,
                            output longint distance);
    longint start_cycle;
    longint taken_cycle;
    string context_name;
    mode[index] = EVENTS_OFF;
    wait_cycles(3);
    if (by_events) begin
      clear_counter(index);
      budget[index] = int'(start_value);
      mode[index] = EVENTS_BUDGET;
      while (budget[index] > 0)
        wait_cycles(1);
      mode[index] = EVENTS_OFF;
      wait_cycles(2);
      if (expected[index] !== start_value)
        fail($sformatf("%s event run ended at %08h", names[index], expected[index]));
    end else begin
      deposit(index, start_value);
      wait_cycles(2);
    end

    @(posedge clk_fab);
    #0.2ns;
    start_cycle = mc_cycle;
    shot_cycle[index] = start_cycle + (read_latency - target > 1 ? read_latency - target : 1);
    context_name = $sformatf("carry out of %08h%s", start_value, by_events ? " by events" : "");
    check_counter(index, context_name, taken_cycle);
    read_latency = taken_cycle - start_cycle;
    while (mc_cycle <= shot_cycle[index])
      wait_cycles(1);
    if (last_event_cycle[index] != shot_cycle[index])
      fail($sformatf("%s event of cycle %0d not seen", names[index], shot_cycle[index]));
    distance = taken_cycle - shot_cycle[index];

    wait_cycles($urandom_range(6, 0));
    check_counter(index, {context_name, ", later"}, taken_cycle);
  endtask

  int deposit_carry_reads [COUNTERS] = '{default: 0};
  int event_carry_reads [COUNTERS] = '{default: 0};

  task automatic test_carry(int index, logic [31:0] start_value, logic by_events);
    logic [3:0] seen = '0;
    longint distance;
    for (int round = 0; round < 10 && seen[2:0] != 3'b111; round++) begin
      for (int target = 0; target < 4; target++) begin
        carry_read(index, start_value, by_events, target, distance);
        if (distance >= 0 && distance < 4)
          seen[distance] = 1'b1;
        if (distance == 1 && by_events)
          event_carry_reads[index]++;
        else if (distance == 1)
          deposit_carry_reads[index]++;
      end
    end
    if (!seen[1])
      fail($sformatf("%s never read in the cycle after the carry out of %08h", names[index], start_value));
    if (!seen[0] || !seen[2])
      fail($sformatf("%s carry out of %08h not read in the event's cycle and two after", names[index],
                     start_value));
  endtask

  // random background on every counter
  task automatic all_random();
    for (int index = 0; index < COUNTERS; index++)
      mode[index] = EVENTS_RANDOM;
  endtask

  task automatic all_off();
    for (int index = 0; index < COUNTERS; index++)
      mode[index] = EVENTS_OFF;
    wait_cycles(2);
  endtask

  // first access that does not end with ERROR
  task automatic wait_alive();
    int response;
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(1'b0, ID, '0, response, value);
      if (response == RESP_OKAY) begin
        if (value !== ID_VALUE)
          fail("ID wrong after reset");
        return;
      end
    end
    fail("clk_mc domain never answered after reset");
  endtask

  task automatic test_fab_reset();
    all_random();
    wait_cycles(1);
    for (int index = 0; index < COUNTERS; index++)
      deposit(index, $urandom());
    wait_cycles($urandom_range(20, 2));
    fab_rst_pin_n = 1'b0;
    #10ns;
    fab_rst_pin_n = 1'b1;
    check_all("first accesses after fab_rst_n");
    all_off();
    check_all("after fab_rst_n, events stopped");
  endtask

  // mc_rst_n once for each counter, which must read 0 in the first access that is taken
  task automatic test_mc_reset(int index);
    int response;
    logic [31:0] value;
    longint unused;
    all_random();
    wait_cycles(1);
    for (int other = 0; other < COUNTERS; other++)
      deposit(other, $urandom());
    wait_cycles($urandom_range(20, 2));
    all_off();
    check_counter(index, "before mc_rst_n", unused);
    #($urandom_range(2000, 0) * 1ps);
    mc_rst_pin_n = 1'b0;
    model_on = 1'b0;
    for (int other = 0; other < COUNTERS; other++)
      expected[other] = '0;
    #10ns;
    mc_rst_pin_n = 1'b1;
    model_on = 1'b1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access_index = index;
      access_write = 1'b0;
      strobes = 0;
      transfer(1'b0, counter_address(index), '0, response, value);
      if (response == RESP_OKAY) begin
        if (value !== 32'h0)
          fail($sformatf("%s reads %08h in the first access after mc_rst_n", names[index], value));
        break;
      end
      if (attempt == 19)
        fail("clk_mc domain never answered after mc_rst_n");
    end
    access_index = -1;
    check_all("after mc_rst_n");
    all_random();
    wait_cycles($urandom_range(30, 5));
    all_off();
    check_all("counting again after mc_rst_n");
  endtask

  task automatic test_clears();
    for (int index = 0; index < COUNTERS; index++) begin
      clears_in_run[index] = 0;
      clears_between[index] = 0;
    end
    all_random();
    for (int index = 0; index < COUNTERS; index++)
      test_clear(index);
    all_off();
    check_all("after the clears");
    for (int index = 0; index < COUNTERS; index++)
      $display("%s cleared %0d times inside a run of events and %0d times between two events",
               names[index], clears_in_run[index], clears_between[index]);
  endtask

  // every carry length, alone and under random upper bits, while the other counters count
  task automatic test_carries();
    for (int index = 0; index < COUNTERS; index++) begin
      deposit_carry_reads[index] = 0;
      event_carry_reads[index] = 0;
    end
    all_random();
    for (int index = 0; index < COUNTERS; index++) begin
      for (int width = 1; width <= 32; width++) begin
        logic [32:0] ones;
        logic [31:0] upper;
        ones = (33'd1 << width) - 33'd1;
        upper = $urandom() << width << 1;
        test_carry(index, ones[31:0], 1'b0);
        if (upper != '0)
          test_carry(index, upper | ones[31:0], 1'b0);
      end
      test_carry(index, 32'h0000_00ff, 1'b1);
      mode[index] = EVENTS_RANDOM;
    end
    all_off();
    check_all("after the carries");
    for (int index = 0; index < COUNTERS; index++)
      $display("%s read in the cycle after a carry %0d times after a deposit and %0d times by events alone",
               names[index], deposit_carry_reads[index], event_carry_reads[index]);
  endtask

  // the resets start unknown and fall, as at power-up
  initial begin
    logic start_lo;
    start_lo = $urandom_range(1, 0);
    mc_half_period = start_lo ? 0.833ns : 0.588ns;
    #1ps;
    fab_rst_pin_n = 1'b0;
    mc_rst_pin_n = 1'b0;
    #10ns;
    #($urandom_range(5000, 0) * 1ps);
    fab_rst_pin_n = 1'b1;
    #($urandom_range(5000, 0) * 1ps);
    mc_rst_pin_n = 1'b1;
    for (int index = 0; index < COUNTERS; index++)
      expected[index] = '0;
    model_on = 1'b1;
    wait_alive();
    check_all("after power-up");

    // both bins of clk_mc, changed while no event is pending
    for (int bin = 0; bin < 2; bin++) begin
      if (bin == 1) begin
        all_off();
        mc_half_period = start_lo ? 0.588ns : 0.833ns;
        wait_cycles(4);
      end
      $display("clk_mc at %0d MHz", mc_half_period < 0.7ns ? 850 : 600);
      test_clears();
      test_carries();
      test_fab_reset();
      for (int index = 0; index < COUNTERS; index++)
        test_mc_reset(index);
    end

    $display("simulated %.1f us, %0d clk_mc cycles", $realtime / 1us, mc_cycle);
    if (errors == 0)
      $display("COUNTERS BENCH PASS");
    else
      $display("COUNTERS BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
