`timescale 1ns/1ps

module rse_ahb_master
  import rse_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST = 2;

  // single slave: its own ready closes the data phase
  assign hready = hreadyout;

  bit     data_phase;
  bit     error_first;
  longint fab_cycle;
  int     last_wait;

  // clk_mc cycle count at the edge that ends the last transfer's address phase, and at the one that ends it
  longint edge_cycle = 0;
  longint address_cycle = 0;
  longint end_cycle = 0;

  // sampled just after the edge: the clk_mc edge of the same instant then counts as earlier, as it does
  // for the block's synchronizers
  always @(posedge clk) begin
    #0.001;
    edge_cycle = cycle;
  end

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
    data_phase = 0;
    error_first = 0;
    fab_cycle = 0;
  end

  // ahb_hreadyout stays low through fab_rst_n and for two to three cycles after it
  int leaving_reset = 0;

  always @(negedge rst_n) begin
    hsel = 0;
    htrans = 0;
    data_phase = 0;
    error_first = 0;
    leaving_reset = 0;
    #0.001;
    if (checks_enabled && hreadyout !== 1'b0)
      fail("ahb_hreadyout is not low as fab_rst_n asserts");
  end

  // slave response rules
  always @(posedge clk) begin
    #0.25;
    fab_cycle++;
    if (!checks_enabled) begin
      error_first = 0;
    end else if (!rst_n) begin
      leaving_reset = 0;
      if (hreadyout !== 1'b0)
        fail("ahb_hreadyout is not low during fab_rst_n");
    end else if (leaving_reset >= 0) begin
      if (hreadyout === 1'b1) begin
        if (leaving_reset == 0)
          fail("ahb_hreadyout is high in the first cycle after fab_rst_n");
        leaving_reset = -1;
      end else begin
        leaving_reset++;
        if (leaving_reset > 3) begin
          fail("ahb_hreadyout is still low three cycles after fab_rst_n");
          leaving_reset = -1;
        end
      end
    end else begin
      if ($isunknown(hreadyout) || $isunknown(hresp))
        fail("ahb_hreadyout or ahb_hresp unknown");
      if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("AHB: no transfer in its data phase, but hreadyout %0b hresp %0b", hreadyout, hresp));
      if (data_phase && error_first && (hresp !== 1'b1 || hreadyout !== 1'b1))
        fail("AHB: ERROR response is not two cycles");
      if (data_phase && hreadyout === 1'b1 && hresp === 1'b1 && !error_first)
        fail("AHB: ERROR response ends without its first cycle");
      error_first = data_phase && hresp === 1'b1 && hreadyout === 1'b0;
    end
  end

  // callers hand one access at a time to the process below, which keeps the bus code in one place
  bit        request_valid;
  bit        request_write;
  bit [11:0] request_addr;
  bit [2:0]  request_size;
  bit [31:0] request_wdata;
  bit        request_immediate;
  bit [31:0] result_rdata;
  int        result_resp;

  task automatic transfer(input bit write, input bit [11:0] addr, input bit [2:0] size,
                          input bit [31:0] wdata, output bit [31:0] rdata, output int resp,
                          input bit immediate = 0);
    wait (!request_valid);
    request_write = write;
    request_addr = addr;
    request_size = size;
    request_wdata = wdata;
    request_immediate = immediate;
    request_valid = 1;
    wait (!request_valid);
    rdata = result_rdata;
    resp = result_resp;
  endtask

  initial begin
    request_valid = 0;
    forever begin
      wait (request_valid);
      run_transfer();
      request_valid = 0;
    end
  end

  task automatic run_transfer();
    int waits;
    result_rdata = 0;
    result_resp = RESP_LOST;

    // address phase
    if (!request_immediate) begin
      @(posedge clk);
      #0.2;
    end
    while (!rst_n) begin
      @(posedge clk);
      #0.2;
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = request_addr;
    hwrite = request_write;
    hsize = request_size;

    // the address phase ends at the first edge with hready high
    waits = 0;
    forever begin
      bit accepted;
      accepted = hreadyout === 1'b1;
      @(posedge clk);
      #0.2;
      if (accepted || !rst_n)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB %s of 0x%03h: hready low for %0d cycles before the address phase", request_write ? "write" : "read", request_addr, waits));
        break;
      end
    end
    hsel = 0;
    htrans = 2'b00;
    haddr = $urandom();
    hwrite = $urandom();
    hsize = $urandom();
    if (!rst_n)
      return;
    address_cycle = edge_cycle;
    data_phase = 1;
    hwdata = request_wdata;

    // data phase
    waits = 0;
    while (hreadyout !== 1'b1) begin
      @(posedge clk);
      #0.2;
      waits++;
      if (!rst_n) begin
        data_phase = 0;
        return;
      end
      if (waits > 400) begin
        fail($sformatf("AHB %s of 0x%03h: no end after %0d wait states", request_write ? "write" : "read", request_addr, waits));
        data_phase = 0;
        return;
      end
    end
    result_rdata = hrdata;
    result_resp = hresp ? RESP_ERROR : RESP_OKAY;
    last_wait = waits;
    @(posedge clk);
    #0.2;
    end_cycle = edge_cycle;
    data_phase = 0;
    hwdata = $urandom();
    if (!rst_n)
      result_resp = RESP_LOST;
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    int        resp;
    transfer(1, addr, 3'd2, value, rdata, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB write of 0x%08h to 0x%03h: response %0d", value, addr, resp));
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] value);
    int resp;
    transfer(0, addr, 3'd2, 0, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB read of 0x%03h: response %0d", addr, resp));
  endtask

endmodule
