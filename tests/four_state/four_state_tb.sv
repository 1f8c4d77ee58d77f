`timescale 1ns/1ps

module four_state_tb;

  localparam real HI_HALF = 0.588;
  localparam real LO_HALF = 0.833;
  localparam real FAB_HALF = 1.25;
  localparam real RESET_LENGTH = 10.0;
  localparam real SKEW = 0.05;
  localparam real TIME_LIMIT = 60000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_META_BASE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [7:0] META_FIELD = 8'h03;

  // clocks, resets and test pins
  logic clk_mc_hi = 1'b0;
  logic clk_mc_lo = 1'b0;
  logic clk_fab = 1'b0;
  logic mc_rst_n = 1'bx;
  logic fab_rst_n = 1'bx;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // host port
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_write = 1'b0;
  logic [39:0]  host_req_addr = '0;
  logic [7:0]   host_req_tag = '0;
  logic [255:0] host_req_data = '0;
  logic [31:0]  host_req_mask = '0;
  logic         host_req_last = 1'b0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b1;
  logic [7:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic         host_rsp_error;

  // register port
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // tier ports, index 0 fast and 1 slow
  logic [1:0]        cmd_valid;
  logic [1:0]        cmd_ready = 2'b11;
  logic [1:0]        cmd_write;
  logic [1:0][39:0]  cmd_addr;
  logic [1:0][7:0]   cmd_tag;
  logic [1:0][255:0] cmd_data;
  logic [1:0][31:0]  cmd_mask;
  logic [1:0]        cmd_last;
  logic [1:0]        rsp_valid = 2'b00;
  logic [1:0]        rsp_ready;
  logic [1:0][7:0]   rsp_tag = '0;
  logic [1:0][255:0] rsp_data = '0;
  logic [1:0]        rsp_last = 2'b00;
  logic [1:0]        rsp_error = 2'b00;

  logic [15:0] scan_out;

  // one slave on the bus, so its own ready closes every data phase
  assign ahb_hready = ahb_hreadyout;

  offing_rse dut (
    .clk_mc_hi      (clk_mc_hi),
    .clk_mc_lo      (clk_mc_lo),
    .mc_rst_n       (mc_rst_n),
    .clk_fab        (clk_fab),
    .fab_rst_n      (fab_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_req_mask  (host_req_mask),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .fast_cmd_valid (cmd_valid[0]),
    .fast_cmd_ready (cmd_ready[0]),
    .fast_cmd_write (cmd_write[0]),
    .fast_cmd_addr  (cmd_addr[0]),
    .fast_cmd_tag   (cmd_tag[0]),
    .fast_cmd_data  (cmd_data[0]),
    .fast_cmd_mask  (cmd_mask[0]),
    .fast_cmd_last  (cmd_last[0]),
    .fast_rsp_valid (rsp_valid[0]),
    .fast_rsp_ready (rsp_ready[0]),
    .fast_rsp_tag   (rsp_tag[0]),
    .fast_rsp_data  (rsp_data[0]),
    .fast_rsp_last  (rsp_last[0]),
    .fast_rsp_error (rsp_error[0]),
    .slow_cmd_valid (cmd_valid[1]),
    .slow_cmd_ready (cmd_ready[1]),
    .slow_cmd_write (cmd_write[1]),
    .slow_cmd_addr  (cmd_addr[1]),
    .slow_cmd_tag   (cmd_tag[1]),
    .slow_cmd_data  (cmd_data[1]),
    .slow_cmd_mask  (cmd_mask[1]),
    .slow_cmd_last  (cmd_last[1]),
    .slow_rsp_valid (rsp_valid[1]),
    .slow_rsp_ready (rsp_ready[1]),
    .slow_rsp_tag   (rsp_tag[1]),
    .slow_rsp_data  (rsp_data[1]),
    .slow_rsp_last  (rsp_last[1]),
    .slow_rsp_error (rsp_error[1]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs under watch
  localparam int CONTROLS = 30;

  logic [CONTROLS-1:0] controls;
  string control_name [CONTROLS];

  assign controls = {scan_out, ahb_hresp, ahb_hreadyout,
                     rsp_ready[1], cmd_last[1], cmd_write[1], cmd_valid[1],
                     rsp_ready[0], cmd_last[0], cmd_write[0], cmd_valid[0],
                     host_rsp_error, host_rsp_last, host_rsp_valid, host_req_ready};

  initial begin
    control_name[0] = "host_req_ready";
    control_name[1] = "host_rsp_valid";
    control_name[2] = "host_rsp_last";
    control_name[3] = "host_rsp_error";
    control_name[4] = "fast_cmd_valid";
    control_name[5] = "fast_cmd_write";
    control_name[6] = "fast_cmd_last";
    control_name[7] = "fast_rsp_ready";
    control_name[8] = "slow_cmd_valid";
    control_name[9] = "slow_cmd_write";
    control_name[10] = "slow_cmd_last";
    control_name[11] = "slow_rsp_ready";
    control_name[12] = "ahb_hreadyout";
    control_name[13] = "ahb_hresp";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      control_name[14 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
  end

  // unknown sampling
  bit     window_open;
  longint samples;
  longint unknown_samples;
  longint unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  function automatic void sample_controls();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
        unknown_samples++;
      end
    end
  endfunction

  // 1 ps after every clock edge, once the registers of that edge have settled
  always @(clk_mc_hi) begin
    #0.001;
    if (window_open)
      sample_controls();
  end

  always @(clk_fab) begin
    #0.001;
    if (window_open)
      sample_controls();
  end

  // a short unknown pulse between two edges is caught here
  always @(controls) begin
    if (window_open && $isunknown(controls))
      sample_controls();
  end

  // clocks, each with its own start phase
  realtime phase_hi;
  realtime phase_lo;
  realtime phase_fab;

  initial begin
    phase_hi = $urandom_range(0, 1175) / 1000.0;
    phase_lo = $urandom_range(0, 1665) / 1000.0;
    phase_fab = $urandom_range(0, 2499) / 1000.0;
    $display("FOUR_STATE clock phases: clk_mc_hi %0.3f ns, clk_mc_lo %0.3f ns, clk_fab %0.3f ns",
             phase_hi, phase_lo, phase_fab);
    fork
      begin
        #(phase_hi);
        forever #(HI_HALF) clk_mc_hi = ~clk_mc_hi;
      end
      begin
        #(phase_lo);
        forever #(LO_HALF) clk_mc_lo = ~clk_mc_lo;
      end
      begin
        #(phase_fab);
        forever #(FAB_HALF) clk_fab = ~clk_fab;
      end
    join_none
  end

  // end of run
  bit finished;

  task automatic finish_run(input bit passed, input string reason);
    if (finished)
      return;
    finished = 1;
    window_open = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] != 0)
        $display("FOUR_STATE UNKNOWN %s: %0d samples, first at %0.3f ns",
                 control_name[index], unknown_count[index], first_unknown[index]);
    $display("FOUR_STATE samples taken: %0d, each of %0d control outputs", samples, CONTROLS);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    if (passed) begin
      $display("FOUR_STATE BENCH DONE at %0.3f ns", $realtime);
    end else begin
      $error("FOUR_STATE BENCH STOPPED: %s", reason);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    finish_run(0, $sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
  end

  // register port master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge clk_fab);
    #(SKEW);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    waited = 0;
    do begin
      @(posedge clk_fab);
      if (++waited > 200)
        finish_run(0, $sformatf("register access to 0x%03h never left its address phase", address));
    end while (ahb_hreadyout !== 1'b1);

    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;

    waited = 0;
    do begin
      @(posedge clk_fab);
      if (++waited > 200)
        finish_run(0, $sformatf("register access to 0x%03h never completed", address));
    end while (ahb_hreadyout !== 1'b1);

    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error !== 1'b0)
      finish_run(0, $sformatf("read of register 0x%03h ended with hresp %b", address, error));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    ahb_transfer(1'b1, address, value, ignored, error);
    if (error !== 1'b0)
      finish_run(0, $sformatf("write of register 0x%03h ended with hresp %b", address, error));
  endtask

  // host requester
  task automatic host_beat(input bit write, input logic [39:0] address, input logic [7:0] tag,
                           input logic [255:0] data, input logic [31:0] mask, input bit last);
    int waited;

    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_addr = address;
    host_req_tag = tag;
    host_req_data = data;
    host_req_mask = mask;
    host_req_last = last;

    waited = 0;
    do begin
      @(posedge clk_mc_hi);
      if (++waited > 2000)
        finish_run(0, $sformatf("host request tag 0x%02h never accepted", tag));
    end while (host_req_ready !== 1'b1);
    #(SKEW);

    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_data = '0;
    host_req_mask = '0;
    host_req_last = 1'b0;
  endtask

  int requests_sent;
  bit error_expected [256];

  task automatic host_write(input logic [39:0] address, input logic [7:0] tag, input logic [31:0] seed);
    host_beat(1'b1, address, tag, {8{seed}}, 32'hffff_ffff, 1'b0);
    host_beat(1'b1, address, tag, {8{~seed}}, 32'h0f0f_f0f0, 1'b1);
    requests_sent++;
  endtask

  task automatic host_read(input logic [39:0] address, input logic [7:0] tag);
    host_beat(1'b0, address, tag, '0, '0, 1'b1);
    requests_sent++;
  endtask

  // host responses, whose unknowns are counted above
  int responses_seen;
  int wrong_errors;

  always @(posedge clk_mc_hi) begin
    if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1 && host_rsp_last === 1'b1) begin
      responses_seen++;
      if (host_rsp_error !== error_expected[host_rsp_tag]) begin
        wrong_errors++;
        $display("FOUR_STATE NOTE response tag 0x%02h has error %b, %b expected",
                 host_rsp_tag, host_rsp_error, error_expected[host_rsp_tag]);
      end
    end
  end

  // tier responders, answering every port in acceptance order
  typedef struct {
    logic [7:0]   tag;
    logic [255:0] data;
    logic         last;
    longint       due;
  } beat_t;

  beat_t                 pending [2][$];
  bit [511:0]            memory [2][bit [39:0]];
  bit [1:0]              write_open;
  logic [1:0][39:0]      write_addr;
  logic [1:0][7:0]       write_tag;
  logic [1:0][255:0]     write_data0;
  logic [1:0][31:0]      write_mask0;
  longint                mc_cycle;
  longint                last_due [2];
  bit                    traffic_stalls;
  int                    commands_seen [2];

  function automatic bit [511:0] merge_line(bit [511:0] line, logic [255:0] data0, logic [31:0] mask0,
                                            logic [255:0] data1, logic [31:0] mask1);
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (mask0[byte_index] === 1'b1)
        line[8*byte_index +: 8] = data0[8*byte_index +: 8];
      if (mask1[byte_index] === 1'b1)
        line[256 + 8*byte_index +: 8] = data1[8*byte_index +: 8];
    end
    return line;
  endfunction

  function automatic longint due_cycle(int port);
    longint due;
    due = mc_cycle + $urandom_range(3, 12);
    if (due <= last_due[port])
      due = last_due[port] + 1;
    last_due[port] = due;
    return due;
  endfunction

  always @(posedge clk_mc_hi) begin
    mc_cycle++;
    for (int port = 0; port < 2; port++) begin
      if (cmd_valid[port] === 1'b1 && cmd_ready[port] === 1'b1) begin
        if (!write_open[port])
          commands_seen[port]++;
        if (cmd_write[port] === 1'b1 && !write_open[port]) begin
          write_open[port] = 1'b1;
          write_addr[port] = cmd_addr[port];
          write_tag[port] = cmd_tag[port];
          write_data0[port] = cmd_data[port];
          write_mask0[port] = cmd_mask[port];
        end else if (write_open[port]) begin
          bit [511:0] line;
          write_open[port] = 1'b0;
          line = memory[port].exists(write_addr[port]) ? memory[port][write_addr[port]] : '0;
          memory[port][write_addr[port]] = merge_line(line, write_data0[port], write_mask0[port],
                                                      cmd_data[port], cmd_mask[port]);
          pending[port].push_back('{tag: write_tag[port], data: '0, last: 1'b1, due: due_cycle(port)});
        end else begin
          bit [511:0] line;
          longint due;
          line = memory[port].exists(cmd_addr[port]) ? memory[port][cmd_addr[port]] : '0;
          due = due_cycle(port);
          pending[port].push_back('{tag: cmd_tag[port], data: line[255:0], last: 1'b0, due: due});
          pending[port].push_back('{tag: cmd_tag[port], data: line[511:256], last: 1'b1, due: due});
        end
      end
      if (rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1)
        void'(pending[port].pop_front());
    end

    #(SKEW);
    for (int port = 0; port < 2; port++) begin
      cmd_ready[port] = traffic_stalls ? ($urandom_range(0, 3) != 0) : 1'b1;
      if (pending[port].size() != 0 && pending[port][0].due <= mc_cycle) begin
        rsp_valid[port] = 1'b1;
        rsp_tag[port] = pending[port][0].tag;
        rsp_data[port] = pending[port][0].data;
        rsp_last[port] = pending[port][0].last;
      end else begin
        rsp_valid[port] = 1'b0;
        rsp_tag[port] = '0;
        rsp_data[port] = '0;
        rsp_last[port] = 1'b0;
      end
    end
  end

  // line addresses: member in bits 29:28, group in bits 27:0
  function automatic logic [39:0] line_address(int member, int group);
    return {10'd0, 2'(member), 28'(group)};
  endfunction

  // sequence
  realtime reset_start;

  initial begin
    logic [31:0] value;
    int polls;
    int waited;

    reset_start = 2.0 + $urandom_range(0, 2500) / 1000.0;
    $display("FOUR_STATE resets asserted at %0.3f ns", reset_start);

    // both resets leave X together and are held for exactly their minimum length
    #(reset_start);
    mc_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_LENGTH);
    mc_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge clk_mc_hi);
    window_open = 1;
    $display("FOUR_STATE window opens at %0.3f ns", $realtime);

    // idle inputs for a while
    repeat (20) @(posedge clk_fab);

    // software set-up
    register_read(REG_ID, value);
    if (value !== ID_VALUE)
      finish_run(0, $sformatf("ID reads 0x%08h", value));

    polls = 0;
    do begin
      register_read(REG_STATUS, value);
      if (++polls > 400)
        finish_run(0, "STATUS.READY never set");
    end while (value[0] !== 1'b1);
    $display("FOUR_STATE READY after %0d status reads, at %0.3f ns", polls, $realtime);

    register_write(REG_META_BASE, {4'd0, META_FIELD, 20'd0});
    register_write(REG_CTRL, 32'd1);
    register_read(REG_CTRL, value);
    if (value !== 32'd1)
      finish_run(0, $sformatf("CTRL reads 0x%08h after ENABLE was set", value));

    // host traffic against the responders, with back-pressure on both tiers
    traffic_stalls = 1;
    error_expected[8'h08] = 1;
    error_expected[8'h09] = 1;
    @(posedge clk_mc_hi);
    #(SKEW);
    host_write(line_address(0, 'h123), 8'h01, 32'h1111_0001);
    host_read(line_address(0, 'h123), 8'h02);
    host_write(line_address(2, 'h123), 8'h03, 32'h2222_0003);
    host_read(line_address(1, 'h123), 8'h04);
    host_read(line_address(1, 'h123), 8'h05);
    host_write(line_address(1, 'h123), 8'h06, 32'h3333_0006);
    host_read(line_address(2, 'h123), 8'h07);
    host_read(line_address(0, {META_FIELD, 20'h00010}), 8'h08);
    host_read(40'h80_0000_0000 | line_address(0, 'h125), 8'h09);
    host_write(line_address(3, 'h124), 8'h0a, 32'h4444_000a);
    host_read(line_address(3, 'h124), 8'h0b);

    waited = 0;
    while (responses_seen < requests_sent) begin
      @(posedge clk_mc_hi);
      if (++waited > 20000)
        finish_run(0, $sformatf("%0d of %0d host responses seen", responses_seen, requests_sent));
    end
    traffic_stalls = 0;
    $display("FOUR_STATE %0d requests answered, %0d with an unexpected error flag; fast commands %0d, slow commands %0d",
             responses_seen, wrong_errors, commands_seen[0], commands_seen[1]);

    // drain, then a last quiet stretch
    polls = 0;
    do begin
      register_read(REG_STATUS, value);
      if (++polls > 400)
        finish_run(0, "STATUS.IDLE never set after the traffic");
    end while (value[5] !== 1'b1);
    repeat (50) @(posedge clk_mc_hi);

    finish_run(1, "");
  end

endmodule
