module rse_host_if #(
  parameter int REQUEST_DEPTH = 2,
  parameter int RESPONSE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic         hold_ports,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [39:0]  host_req_addr,
  input  logic [7:0]   host_req_tag,
  input  logic [255:0] host_req_data,
  input  logic [31:0]  host_req_mask,
  input  logic         host_req_last,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [7:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic         host_rsp_error,

  output logic         request_valid,
  output logic         request_write,
  output logic [39:0]  request_addr,
  output logic [7:0]   request_tag,
  input  logic         request_take,

  output logic         data_ready,
  output logic [255:0] data_beat0,
  output logic [31:0]  data_mask0,
  output logic [255:0] data_beat1,
  output logic [31:0]  data_mask1,
  input  logic         data_take,

  input  logic         response_push,
  input  logic [7:0]   response_tag,
  input  logic [255:0] response_data,
  input  logic         response_last,
  input  logic         response_error,
  output logic [2:0]   response_free,

  output logic         count_read,
  output logic         count_write,
  output logic         idle
);

  localparam int PW = $clog2(REQUEST_DEPTH);
  localparam int QD = RESPONSE_DEPTH - 1;
  localparam int QW = $clog2(QD);

  logic [REQUEST_DEPTH-1:0]        entry_write;
  logic [REQUEST_DEPTH-1:0][39:0]  entry_addr;
  logic [REQUEST_DEPTH-1:0][7:0]   entry_tag;
  logic [REQUEST_DEPTH-1:0][255:0] entry_data0;
  logic [REQUEST_DEPTH-1:0][31:0]  entry_mask0;
  logic [REQUEST_DEPTH-1:0][255:0] entry_data1;
  logic [REQUEST_DEPTH-1:0][31:0]  entry_mask1;
  logic [REQUEST_DEPTH-1:0]        entry_complete;

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] header_pointer;
  logic [PW-1:0] data_pointer;
  logic [PW:0]   used;
  logic [PW:0]   headers;
  logic          second_beat;

  logic          accept;
  logic          req_ready;
  logic          first_beat;
  logic          last_beat;
  logic [PW:0]   used_next;
  logic          second_beat_next;
  logic [PW-1:0] last_entry;

  // request beats land straight in the request store
  assign accept = host_req_valid & req_ready;
  assign first_beat = accept & ~second_beat;
  assign last_beat = accept & second_beat;
  assign last_entry = write_pointer - 1'b1;

  // request store, one clock gate for the header and one for each byte with its mask bit
  // the entry that the next beat would reach takes the port in every cycle in which the beat could be
  // accepted, so the gates see registers alone and the host's valid stays off them
  logic [REQUEST_DEPTH-1:0] header_load;
  logic [REQUEST_DEPTH-1:0] second_load;

  always_comb begin
    for (int e = 0; e < REQUEST_DEPTH; e++) begin
      header_load[e] = req_ready && !second_beat && write_pointer == PW'(e);
      second_load[e] = second_beat && last_entry == PW'(e);
    end
  end

  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : g_request
    logic        header_clock;
    logic [31:0] data0_clock;
    logic [31:0] data1_clock;

    rse_icg u_header_gate (
      .clk         (clk),
      .enable      (header_load[e]),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    rse_icg u_data0_gate [31:0] (
      .clk         (clk),
      .enable      (header_load[e]),
      .test_enable (scan_en),
      .gated_clk   (data0_clock)
    );

    rse_icg u_data1_gate [31:0] (
      .clk         (clk),
      .enable      (second_load[e]),
      .test_enable (scan_en),
      .gated_clk   (data1_clock)
    );

    always_ff @(posedge header_clock) begin
      entry_write[e] <= host_req_write;
      entry_addr[e] <= host_req_addr;
      entry_tag[e] <= host_req_tag;
    end

    for (genvar b = 0; b < 32; b++) begin : g_byte
      always_ff @(posedge data0_clock[b]) begin
        entry_data0[e][8*b +: 8] <= host_req_data[8*b +: 8];
        entry_mask0[e][b] <= host_req_mask[b];
      end

      always_ff @(posedge data1_clock[b]) begin
        entry_data1[e][8*b +: 8] <= host_req_data[8*b +: 8];
        entry_mask1[e][b] <= host_req_mask[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_complete <= '0;
    end else begin
      if (first_beat)
        entry_complete[write_pointer] <= ~host_req_write;
      if (last_beat)
        entry_complete[last_entry] <= 1'b1;
    end
  end

  // pointers and occupancy
  assign used_next = used + {{PW{1'b0}}, first_beat} - {{PW{1'b0}}, data_take};
  assign second_beat_next = first_beat ? host_req_write : (last_beat ? 1'b0 : second_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      header_pointer <= '0;
      data_pointer <= '0;
      used <= '0;
      headers <= '0;
      second_beat <= 1'b0;
    end else begin
      if (first_beat)
        write_pointer <= write_pointer + 1'b1;
      if (request_take)
        header_pointer <= header_pointer + 1'b1;
      if (data_take)
        data_pointer <= data_pointer + 1'b1;
      used <= used_next;
      headers <= headers + {{PW{1'b0}}, first_beat} - {{PW{1'b0}}, request_take};
      second_beat <= second_beat_next;
    end
  end

  // a read leaves the channel closed for one cycle, so requests come at most
  // every second cycle, and the second beat of a write is always taken
  logic req_ready_next;

  assign req_ready_next = hold_ports ? 1'b0 :
                          second_beat_next ? 1'b1 :
                          accept_enable && used_next < (PW+1)'(REQUEST_DEPTH) && !(first_beat && !host_req_write);

  // the pin falls as the reset asserts, and the logic inside reads a copy that
  // the reset clears at the next edge, so that no register here sees the
  // assertion between edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_req_ready <= 1'b0;
    else
      host_req_ready <= req_ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= req_ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_read <= 1'b0;
      count_write <= 1'b0;
    end else begin
      count_read <= first_beat & ~host_req_write;
      count_write <= last_beat;
    end
  end

  assign request_valid = headers != '0;
  assign request_write = entry_write[header_pointer];
  assign request_addr = entry_addr[header_pointer];
  assign request_tag = entry_tag[header_pointer];

  assign data_ready = used != '0 && entry_complete[data_pointer];
  assign data_beat0 = entry_data0[data_pointer];
  assign data_mask0 = entry_mask0[data_pointer];
  assign data_beat1 = entry_data1[data_pointer];
  assign data_mask1 = entry_mask1[data_pointer];

  // response output register with a queue behind it
  logic [QD-1:0]        queue_last;
  logic [QD-1:0]        queue_error;
  logic [QD-1:0][7:0]   queue_tag;
  logic [QD-1:0][255:0] queue_data;
  logic [QW-1:0] queue_read;
  logic [QW-1:0] queue_write;
  logic [QW:0]   queue_count;
  logic          output_load;
  logic          rsp_valid;
  logic          queue_push;
  logic          queue_pop;
  logic [QW:0]   occupancy;

  // the next beat is chosen without the host's ready, which only loads the output register
  logic         next_valid;
  logic [7:0]   next_tag;
  logic [255:0] next_data;
  logic         next_last;
  logic         next_error;

  assign output_load = (!rsp_valid || host_rsp_ready) && next_valid;
  assign next_valid = queue_count != '0 || response_push;
  assign queue_pop = output_load && queue_count != '0;
  assign queue_push = response_push && !(output_load && queue_count == '0);

  always_comb begin
    if (queue_count != '0) begin
      next_tag = queue_tag[queue_read];
      next_data = queue_data[queue_read];
      next_last = queue_last[queue_read];
      next_error = queue_error[queue_read];
    end else begin
      next_tag = response_tag;
      next_data = response_data;
      next_last = response_last;
      next_error = response_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_rsp_valid <= 1'b0;
    else if (!rsp_valid || host_rsp_ready)
      host_rsp_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else if (!rsp_valid || host_rsp_ready)
      rsp_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_last <= 1'b0;
      host_rsp_error <= 1'b0;
    end else if (output_load) begin
      host_rsp_last <= next_last;
      host_rsp_error <= next_error;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      host_rsp_tag <= next_tag;
      host_rsp_data <= next_data;
    end
  end

  // queue entries, one clock gate for each byte of the beat and one for the rest
  // a pushed beat is written at the write pointer also when it passes the queue, so the host's ready
  // stays off the gates. that entry is free then, and the pointer does not move.
  logic [QD-1:0] queue_load;

  always_comb begin
    for (int q = 0; q < QD; q++)
      queue_load[q] = response_push && queue_write == QW'(q);
  end

  for (genvar q = 0; q < QD; q++) begin : g_queue
    logic        head_clock;
    logic [31:0] data_clock;

    rse_icg u_head_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    rse_icg u_data_gate [31:0] (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge head_clock) begin
      queue_tag[q] <= response_tag;
      queue_last[q] <= response_last;
      queue_error[q] <= response_error;
    end

    for (genvar b = 0; b < 32; b++) begin : g_byte
      always_ff @(posedge data_clock[b])
        queue_data[q][8*b +: 8] <= response_data[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      queue_count <= queue_count + {{QW{1'b0}}, queue_push} - {{QW{1'b0}}, queue_pop};
    end
  end

  assign occupancy = queue_count + {{QW{1'b0}}, rsp_valid};
  assign response_free = 3'(RESPONSE_DEPTH) - 3'(occupancy);

  assign idle = used == '0 && !second_beat && !rsp_valid && queue_count == '0;

endmodule
