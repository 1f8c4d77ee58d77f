module offing_rse
  import rse_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic         clk_mc_hi,
  input  logic         clk_mc_lo,
  input  logic         mc_rst_n,
  input  logic         clk_fab,
  input  logic         fab_rst_n,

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

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         fast_cmd_valid,
  input  logic         fast_cmd_ready,
  output logic         fast_cmd_write,
  output logic [39:0]  fast_cmd_addr,
  output logic [7:0]   fast_cmd_tag,
  output logic [255:0] fast_cmd_data,
  output logic [31:0]  fast_cmd_mask,
  output logic         fast_cmd_last,

  input  logic         fast_rsp_valid,
  output logic         fast_rsp_ready,
  input  logic [7:0]   fast_rsp_tag,
  input  logic [255:0] fast_rsp_data,
  input  logic         fast_rsp_last,
  input  logic         fast_rsp_error,

  output logic         slow_cmd_valid,
  input  logic         slow_cmd_ready,
  output logic         slow_cmd_write,
  output logic [39:0]  slow_cmd_addr,
  output logic [7:0]   slow_cmd_tag,
  output logic [255:0] slow_cmd_data,
  output logic [31:0]  slow_cmd_mask,
  output logic         slow_cmd_last,

  input  logic         slow_rsp_valid,
  output logic         slow_rsp_ready,
  input  logic [7:0]   slow_rsp_tag,
  input  logic [255:0] slow_rsp_data,
  input  logic         slow_rsp_last,
  input  logic         slow_rsp_error,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int EW = $clog2(TRACKER_DEPTH);
  localparam int ISSUE_DEPTH = 2;
  localparam int IW = $clog2(ISSUE_DEPTH);

  // chains are stitched in layout
  assign scan_out = '0;

  // clocks and resets
  logic clk_mc;
  logic clk_fab_tree;
  logic rst_n;
  logic fab_rst_n_sync;
  logic select_lo;
  logic mux_source_lo;
  logic mux_switching;

  rse_clk_mux u_clk_mux (
    .clk_hi    (clk_mc_hi),
    .clk_lo    (clk_mc_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (mc_rst_n),
    .select_lo (select_lo),
    .clk_out   (clk_mc),
    .source_lo (mux_source_lo),
    .switching (mux_switching)
  );

  rse_clk_tmux u_clk_tmux (
    .clk_fab   (clk_fab),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_fab_tree)
  );

  rse_rst_sync u_mc_rst_sync (
    .clk       (clk_mc),
    .rst_n_in  (mc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  rse_rst_sync u_fab_rst_sync (
    .clk       (clk_fab_tree),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_sync)
  );

  // registers and rate switch
  logic       cfg_enable;
  logic [7:0] cfg_meta_base;
  logic       rate_write;
  logic       rate_target_lo;
  logic       resume_write;
  logic       engine_ready;
  logic       engine_idle;
  logic       count_read;
  logic       count_write;
  logic       count_hit;
  logic       count_miss;
  logic       count_swap;
  logic       count_error;
  logic       count_tracker_full;
  logic       status_source_lo;
  logic       status_draining;
  logic       status_switching;
  logic       status_paused;
  logic       hold_requests;
  logic       hold_ports;

  rse_regs u_regs (
    .clk_fab          (clk_fab_tree),
    .fab_rst_n        (fab_rst_n_sync),
    .clk_mc           (clk_mc),
    .mc_rst_n         (rst_n),
    .mc_rst_n_raw     (mc_rst_n),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .hresp            (ahb_hresp),
    .cfg_enable       (cfg_enable),
    .cfg_meta_base    (cfg_meta_base),
    .rate_write       (rate_write),
    .rate_target_lo   (rate_target_lo),
    .resume_write     (resume_write),
    .engine_ready     (engine_ready),
    .engine_idle      (engine_idle),
    .count_read       (count_read),
    .count_write      (count_write),
    .count_hit        (count_hit),
    .count_miss       (count_miss),
    .count_swap       (count_swap),
    .count_error      (count_error),
    .count_tracker_full (count_tracker_full),
    .status_source_lo (status_source_lo),
    .status_draining  (status_draining),
    .status_switching (status_switching),
    .status_paused    (status_paused)
  );

  rse_rate u_rate (
    .clk              (clk_mc),
    .rst_n            (rst_n),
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

  // host port
  logic         accept_enable;
  logic         request_valid;
  logic         request_write;
  logic [39:0]  request_addr;
  logic [7:0]   request_tag;
  logic         request_take;
  logic         data_ready;
  logic [255:0] data_beat0;
  logic [31:0]  data_mask0;
  logic [255:0] data_beat1;
  logic [31:0]  data_mask1;
  logic         data_take;
  logic         response_push;
  logic [7:0]   response_tag;
  logic [255:0] response_data;
  logic         response_last;
  logic         response_error;
  logic [2:0]   response_free;
  logic         host_idle;

  assign accept_enable = engine_ready && cfg_enable && !hold_requests;

  rse_host_if u_host_if (
    .clk             (clk_mc),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .hold_ports      (hold_ports),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_data   (host_req_data),
    .host_req_mask   (host_req_mask),
    .host_req_last   (host_req_last),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_error  (host_rsp_error),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_tag     (request_tag),
    .request_take    (request_take),
    .data_ready      (data_ready),
    .data_beat0      (data_beat0),
    .data_mask0      (data_mask0),
    .data_beat1      (data_beat1),
    .data_mask1      (data_mask1),
    .data_take       (data_take),
    .response_push   (response_push),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_last   (response_last),
    .response_error  (response_error),
    .response_free   (response_free),
    .count_read      (count_read),
    .count_write     (count_write),
    .idle            (host_idle)
  );

  // remap cache
  logic         lookup_allowed;
  logic         lookup_valid;
  logic [27:0]  lookup_group;
  logic         result_hit;
  logic [1:0]   result_way;
  logic [1:0]   result_tag;
  logic         lookup_taken;
  logic         lookup_counted;
  logic         fill_done;
  logic         fill_error;
  logic [1:0]   fill_tag;
  logic [1:0]   fill_way;
  logic         broadcast_valid;
  logic [27:0]  broadcast_group;
  logic [1:0]   broadcast_tag;
  logic         update_valid;
  logic [3:0]   update_slot;
  logic [27:0]  update_group;
  logic [7:0]   update_set;
  logic [1:0]   update_way;
  logic [1:0]   update_tag;
  logic         update_ready;
  logic         update_done;
  logic [3:0]   update_done_slot;
  logic [SLOT_COUNT-1:0]      pin_valid;
  logic [SLOT_COUNT-1:0][7:0] pin_set;
  logic [SLOT_COUNT-1:0][1:0] pin_way;
  logic         meta_push;
  logic         meta_write;
  logic [39:0]  meta_addr;
  logic [7:0]   meta_tag;
  logic [255:0] meta_data0;
  logic [31:0]  meta_mask0;
  logic [255:0] meta_data1;
  logic [31:0]  meta_mask1;
  logic         meta_grant;
  logic         fill_data_valid;
  logic         fill_data_beat;
  logic         fill_data_error;
  logic [255:0] fill_data;
  logic         remap_idle;

  rse_remap u_remap (
    .clk              (clk_mc),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .meta_base        (cfg_meta_base),
    .engine_ready     (engine_ready),
    .lookup_allowed   (lookup_allowed),
    .lookup_valid     (lookup_valid),
    .lookup_group     (lookup_group),
    .result_hit       (result_hit),
    .result_way       (result_way),
    .result_tag       (result_tag),
    .lookup_taken     (lookup_taken),
    .lookup_counted   (lookup_counted),
    .fill_done        (fill_done),
    .fill_error       (fill_error),
    .fill_tag         (fill_tag),
    .fill_way         (fill_way),
    .broadcast_valid  (broadcast_valid),
    .broadcast_group  (broadcast_group),
    .broadcast_tag    (broadcast_tag),
    .update_valid     (update_valid),
    .update_slot      (update_slot),
    .update_group     (update_group),
    .update_set       (update_set),
    .update_way       (update_way),
    .update_tag       (update_tag),
    .update_ready     (update_ready),
    .update_done      (update_done),
    .update_done_slot (update_done_slot),
    .pin_valid        (pin_valid),
    .pin_set          (pin_set),
    .pin_way          (pin_way),
    .meta_push        (meta_push),
    .meta_write       (meta_write),
    .meta_addr        (meta_addr),
    .meta_tag         (meta_tag),
    .meta_data0       (meta_data0),
    .meta_mask0       (meta_mask0),
    .meta_data1       (meta_data1),
    .meta_mask1       (meta_mask1),
    .meta_grant       (meta_grant),
    .fill_data_valid  (fill_data_valid),
    .fill_data_beat   (fill_data_beat),
    .fill_data_error  (fill_data_error),
    .fill_data        (fill_data),
    .count_hit        (count_hit),
    .count_miss       (count_miss),
    .idle             (remap_idle)
  );

  // ordering tracker
  logic         probe_valid;
  logic [27:0]  probe_group;
  logic         probe_match;
  logic [3:0]   probe_slot;
  logic         held_valid;
  logic [3:0]   held_slot;
  logic [SLOT_COUNT-1:0] merge_waiting;
  logic [1:0]   probe_a_member;
  logic [1:0]   probe_b_member;
  logic         probe_a_out;
  logic         probe_b_out;
  logic         probe_a_fast;
  logic         probe_b_fast;
  logic [1:0]   probe_bank;
  logic         slot_available;
  logic [3:0]   free_slot;
  logic         start;
  logic [27:0]  start_group;
  logic [1:0]   start_way;
  logic [1:0]   start_member;
  logic [1:0]   start_tag;
  logic         start_waiting;
  logic [EW-1:0] start_entry;
  logic         slow_forward;
  logic [EW-1:0] slow_forward_entry;
  logic         merge_valid;
  logic [3:0]   merge_slot;
  logic         merge_line;
  logic         merge_beat;
  logic [255:0] merge_data;
  logic [31:0]  merge_mask;
  logic         merge_grant;
  logic         line_done;
  logic [3:0]   line_done_slot;
  logic         line_done_line;
  logic         line_done_error;
  logic [1:0]   probe_complete;
  logic [1:0]   probe_error;
  logic [SLOT_COUNT-1:0]   slot_freed;
  logic [SLOT_COUNT-1:0]   slot_referenced;
  logic         host_fast_push;
  logic         host_fast_grant;
  logic         host_slow_push;
  logic         host_slow_grant;
  logic         host_push_write;
  logic [39:0]  host_push_addr;
  logic [7:0]   host_push_tag;
  logic [255:0] host_push_data0;
  logic [31:0]  host_push_mask0;
  logic [255:0] host_push_data1;
  logic [31:0]  host_push_mask1;
  logic [TRACKER_DEPTH-1:0][7:0] entry_host_tag;
  logic [TRACKER_DEPTH-1:0]      entry_write;
  logic         answer_valid;
  logic [EW-1:0] answer_entry;
  logic         answer_error;
  logic         answer_buffer;
  logic [3:0]   answer_slot;
  logic         answer_line;
  logic         answer_take;
  logic         finish;
  logic [EW-1:0] finish_entry;
  logic         tracker_idle;

  rse_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk             (clk_mc),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .meta_base       (cfg_meta_base),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_tag     (request_tag),
    .request_take    (request_take),
    .data_ready      (data_ready),
    .data_beat0      (data_beat0),
    .data_mask0      (data_mask0),
    .data_beat1      (data_beat1),
    .data_mask1      (data_mask1),
    .data_take       (data_take),
    .lookup_allowed  (lookup_allowed),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_tag      (result_tag),
    .lookup_taken    (lookup_taken),
    .lookup_counted  (lookup_counted),
    .fill_done       (fill_done),
    .fill_error      (fill_error),
    .fill_tag        (fill_tag),
    .fill_way        (fill_way),
    .broadcast_valid (broadcast_valid),
    .broadcast_group (broadcast_group),
    .broadcast_tag   (broadcast_tag),
    .probe_valid     (probe_valid),
    .probe_group     (probe_group),
    .probe_match     (probe_match),
    .probe_slot      (probe_slot),
    .held_valid      (held_valid),
    .held_slot       (held_slot),
    .merge_waiting   (merge_waiting),
    .probe_a_member  (probe_a_member),
    .probe_b_member  (probe_b_member),
    .probe_a_out     (probe_a_out),
    .probe_b_out     (probe_b_out),
    .probe_a_fast    (probe_a_fast),
    .probe_b_fast    (probe_b_fast),
    .probe_bank      (probe_bank),
    .probe_complete  (probe_complete),
    .probe_error     (probe_error),
    .slot_available  (slot_available),
    .free_slot       (free_slot),
    .start           (start),
    .start_group     (start_group),
    .start_way       (start_way),
    .start_member    (start_member),
    .start_tag       (start_tag),
    .start_waiting   (start_waiting),
    .start_entry     (start_entry),
    .merge_valid     (merge_valid),
    .merge_slot      (merge_slot),
    .merge_line      (merge_line),
    .merge_beat      (merge_beat),
    .merge_data      (merge_data),
    .merge_mask      (merge_mask),
    .merge_grant     (merge_grant),
    .line_done       (line_done),
    .line_done_slot  (line_done_slot),
    .line_done_line  (line_done_line),
    .line_done_error (line_done_error),
    .slot_freed      (slot_freed),
    .slot_referenced (slot_referenced),
    .fast_push       (host_fast_push),
    .fast_grant      (host_fast_grant),
    .slow_push       (host_slow_push),
    .slow_grant      (host_slow_grant),
    .push_write      (host_push_write),
    .push_addr       (host_push_addr),
    .push_tag        (host_push_tag),
    .push_data0      (host_push_data0),
    .push_mask0      (host_push_mask0),
    .push_data1      (host_push_data1),
    .push_mask1      (host_push_mask1),
    .entry_host_tag  (entry_host_tag),
    .entry_write     (entry_write),
    .answer_valid    (answer_valid),
    .answer_entry    (answer_entry),
    .answer_error    (answer_error),
    .answer_buffer   (answer_buffer),
    .answer_slot     (answer_slot),
    .answer_line     (answer_line),
    .answer_take     (answer_take),
    .finish          (finish),
    .finish_entry    (finish_entry),
    .idle            (tracker_idle),
    .request_held_full (count_tracker_full)
  );

  // swap slots and line buffer
  logic         fast_data_valid;
  logic [3:0]   fast_data_slot;
  logic         fast_data_beat;
  logic         fast_data_error;
  logic [255:0] fast_data;
  logic         fast_data_grant;
  logic         slow_data_valid;
  logic [3:0]   slow_data_slot;
  logic         slow_data_beat;
  logic         slow_data_error;
  logic [255:0] slow_data;
  logic         slow_data_grant;
  logic         fast_write_done;
  logic [3:0]   fast_write_slot;
  logic         slow_write_done;
  logic [3:0]   slow_write_slot;
  logic         tag_write_done;
  logic [3:0]   tag_write_slot;
  logic         buffer_request;
  logic [3:0]   buffer_slot;
  logic         buffer_line;
  logic         buffer_grant;
  logic         buffer_data_valid;
  logic         swap_fast_push;
  logic         swap_fast_write;
  logic [39:0]  swap_fast_addr;
  logic [7:0]   swap_fast_tag;
  logic [31:0]  swap_fast_mask0;
  logic [31:0]  swap_fast_mask1;
  logic         swap_fast_grant;
  logic [IW-1:0] swap_fast_entry;
  logic         swap_slow_push;
  logic         swap_slow_write;
  logic [39:0]  swap_slow_addr;
  logic [7:0]   swap_slow_tag;
  logic [31:0]  swap_slow_mask0;
  logic [31:0]  swap_slow_mask1;
  logic         swap_slow_grant;
  logic [IW-1:0] swap_slow_entry;
  logic         fast_fill_valid;
  logic         slow_fill_valid;
  logic [IW-1:0] buffer_fill_entry;
  logic         buffer_fill_beat;
  logic         buffer_write_enable;
  logic [5:0]   buffer_write_address;
  logic [255:0] buffer_write_data;
  logic [255:0] buffer_write_mask;
  logic         buffer_read_enable;
  logic [5:0]   buffer_read_address;
  logic [255:0] buffer_read_data;
  logic         swap_idle;

  rse_swap #(
    .ISSUE_DEPTH   (ISSUE_DEPTH),
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_swap (
    .clk                  (clk_mc),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .probe_valid          (probe_valid),
    .probe_group          (probe_group),
    .probe_match          (probe_match),
    .probe_slot           (probe_slot),
    .held_valid           (held_valid),
    .held_slot            (held_slot),
    .merge_waiting        (merge_waiting),
    .probe_a_member       (probe_a_member),
    .probe_b_member       (probe_b_member),
    .probe_a_out          (probe_a_out),
    .probe_b_out          (probe_b_out),
    .probe_a_fast         (probe_a_fast),
    .probe_b_fast         (probe_b_fast),
    .probe_bank           (probe_bank),
    .probe_complete       (probe_complete),
    .probe_error          (probe_error),
    .slot_available       (slot_available),
    .free_slot            (free_slot),
    .start                (start),
    .start_group          (start_group),
    .start_way            (start_way),
    .start_member         (start_member),
    .start_tag            (start_tag),
    .start_waiting        (start_waiting),
    .start_entry          (start_entry),
    .slow_forward         (slow_forward),
    .slow_forward_entry   (slow_forward_entry),
    .merge_valid          (merge_valid),
    .merge_slot           (merge_slot),
    .merge_line           (merge_line),
    .merge_beat           (merge_beat),
    .merge_data           (merge_data),
    .merge_mask           (merge_mask),
    .merge_grant          (merge_grant),
    .fast_data_valid      (fast_data_valid),
    .fast_data_slot       (fast_data_slot),
    .fast_data_beat       (fast_data_beat),
    .fast_data_error      (fast_data_error),
    .fast_data            (fast_data),
    .fast_data_grant      (fast_data_grant),
    .slow_data_valid      (slow_data_valid),
    .slow_data_slot       (slow_data_slot),
    .slow_data_beat       (slow_data_beat),
    .slow_data_error      (slow_data_error),
    .slow_data            (slow_data),
    .slow_data_grant      (slow_data_grant),
    .fast_write_done      (fast_write_done),
    .fast_write_slot      (fast_write_slot),
    .slow_write_done      (slow_write_done),
    .slow_write_slot      (slow_write_slot),
    .tag_write_done       (tag_write_done),
    .tag_write_slot       (tag_write_slot),
    .answer_request       (buffer_request),
    .answer_slot          (buffer_slot),
    .answer_line          (buffer_line),
    .answer_grant         (buffer_grant),
    .answer_data_valid    (buffer_data_valid),
    .update_valid         (update_valid),
    .update_slot          (update_slot),
    .update_group         (update_group),
    .update_set           (update_set),
    .update_way           (update_way),
    .update_tag           (update_tag),
    .update_ready         (update_ready),
    .update_done          (update_done),
    .update_done_slot     (update_done_slot),
    .fast_push            (swap_fast_push),
    .fast_push_write      (swap_fast_write),
    .fast_push_addr       (swap_fast_addr),
    .fast_push_tag        (swap_fast_tag),
    .fast_push_mask0      (swap_fast_mask0),
    .fast_push_mask1      (swap_fast_mask1),
    .fast_push_grant      (swap_fast_grant),
    .fast_push_entry      (swap_fast_entry),
    .slow_push            (swap_slow_push),
    .slow_push_write      (swap_slow_write),
    .slow_push_addr       (swap_slow_addr),
    .slow_push_tag        (swap_slow_tag),
    .slow_push_mask0      (swap_slow_mask0),
    .slow_push_mask1      (swap_slow_mask1),
    .slow_push_grant      (swap_slow_grant),
    .slow_push_entry      (swap_slow_entry),
    .fast_fill_valid      (fast_fill_valid),
    .slow_fill_valid      (slow_fill_valid),
    .fill_entry           (buffer_fill_entry),
    .fill_beat            (buffer_fill_beat),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .slot_referenced      (slot_referenced),
    .line_done            (line_done),
    .line_done_slot       (line_done_slot),
    .line_done_line       (line_done_line),
    .line_done_error      (line_done_error),
    .slot_freed           (slot_freed),
    .pin_valid            (pin_valid),
    .pin_set              (pin_set),
    .pin_way              (pin_way),
    .count_swap           (count_swap),
    .idle                 (swap_idle)
  );

  rse_linebuf u_linebuf (
    .clk            (clk_mc),
    .scan_en        (scan_en),
    .write_enable   (buffer_write_enable),
    .write_address  (buffer_write_address),
    .write_data     (buffer_write_data),
    .write_bit_mask (buffer_write_mask),
    .read_enable    (buffer_read_enable),
    .read_address   (buffer_read_address),
    .read_data      (buffer_read_data)
  );

  // tier command ports
  logic fast_idle;
  logic slow_idle;

  rse_issue #(
    .DEPTH (ISSUE_DEPTH)
  ) u_issue_fast (
    .clk         (clk_mc),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hold_ports  (hold_ports),
    .swap_push   (swap_fast_push),
    .swap_write  (swap_fast_write),
    .swap_addr   (swap_fast_addr),
    .swap_tag    (swap_fast_tag),
    .swap_mask0  (swap_fast_mask0),
    .swap_mask1  (swap_fast_mask1),
    .swap_grant  (swap_fast_grant),
    .swap_entry  (swap_fast_entry),
    .meta_push   (meta_push),
    .meta_write  (meta_write),
    .meta_addr   (meta_addr),
    .meta_tag    (meta_tag),
    .meta_data0  (meta_data0),
    .meta_mask0  (meta_mask0),
    .meta_data1  (meta_data1),
    .meta_mask1  (meta_mask1),
    .meta_grant  (meta_grant),
    .host_push   (host_fast_push),
    .host_write  (host_push_write),
    .host_addr   (host_push_addr),
    .host_tag    (host_push_tag),
    .host_data0  (host_push_data0),
    .host_mask0  (host_push_mask0),
    .host_data1  (host_push_data1),
    .host_mask1  (host_push_mask1),
    .host_grant  (host_fast_grant),
    .fill_valid  (fast_fill_valid),
    .fill_entry  (buffer_fill_entry),
    .fill_beat   (buffer_fill_beat),
    .fill_data   (buffer_read_data),
    .cmd_valid   (fast_cmd_valid),
    .cmd_ready   (fast_cmd_ready),
    .cmd_write   (fast_cmd_write),
    .cmd_addr    (fast_cmd_addr),
    .cmd_tag     (fast_cmd_tag),
    .cmd_data    (fast_cmd_data),
    .cmd_mask    (fast_cmd_mask),
    .cmd_last    (fast_cmd_last),
    .idle        (fast_idle)
  );

  rse_issue #(
    .DEPTH (ISSUE_DEPTH)
  ) u_issue_slow (
    .clk         (clk_mc),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hold_ports  (hold_ports),
    .swap_push   (swap_slow_push),
    .swap_write  (swap_slow_write),
    .swap_addr   (swap_slow_addr),
    .swap_tag    (swap_slow_tag),
    .swap_mask0  (swap_slow_mask0),
    .swap_mask1  (swap_slow_mask1),
    .swap_grant  (swap_slow_grant),
    .swap_entry  (swap_slow_entry),
    .meta_push   (1'b0),
    .meta_write  (1'b0),
    .meta_addr   ('0),
    .meta_tag    ('0),
    .meta_data0  ('0),
    .meta_mask0  ('0),
    .meta_data1  ('0),
    .meta_mask1  ('0),
    .meta_grant  (),
    .host_push   (host_slow_push),
    .host_write  (host_push_write),
    .host_addr   (host_push_addr),
    .host_tag    (host_push_tag),
    .host_data0  (host_push_data0),
    .host_mask0  (host_push_mask0),
    .host_data1  (host_push_data1),
    .host_mask1  (host_push_mask1),
    .host_grant  (host_slow_grant),
    .fill_valid  (slow_fill_valid),
    .fill_entry  (buffer_fill_entry),
    .fill_beat   (buffer_fill_beat),
    .fill_data   (buffer_read_data),
    .cmd_valid   (slow_cmd_valid),
    .cmd_ready   (slow_cmd_ready),
    .cmd_write   (slow_cmd_write),
    .cmd_addr    (slow_cmd_addr),
    .cmd_tag     (slow_cmd_tag),
    .cmd_data    (slow_cmd_data),
    .cmd_mask    (slow_cmd_mask),
    .cmd_last    (slow_cmd_last),
    .idle        (slow_idle)
  );

  // tier responses
  logic resp_idle;

  rse_resp #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_resp (
    .clk               (clk_mc),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold_ports        (hold_ports),
    .fast_rsp_valid    (fast_rsp_valid),
    .fast_rsp_ready    (fast_rsp_ready),
    .fast_rsp_tag      (fast_rsp_tag),
    .fast_rsp_data     (fast_rsp_data),
    .fast_rsp_last     (fast_rsp_last),
    .fast_rsp_error    (fast_rsp_error),
    .slow_rsp_valid    (slow_rsp_valid),
    .slow_rsp_ready    (slow_rsp_ready),
    .slow_rsp_tag      (slow_rsp_tag),
    .slow_rsp_data     (slow_rsp_data),
    .slow_rsp_last     (slow_rsp_last),
    .slow_rsp_error    (slow_rsp_error),
    .entry_host_tag    (entry_host_tag),
    .entry_write       (entry_write),
    .answer_valid      (answer_valid),
    .answer_entry      (answer_entry),
    .answer_error      (answer_error),
    .answer_buffer     (answer_buffer),
    .answer_slot       (answer_slot),
    .answer_line       (answer_line),
    .answer_take       (answer_take),
    .finish            (finish),
    .finish_entry      (finish_entry),
    .response_push     (response_push),
    .response_tag      (response_tag),
    .response_data     (response_data),
    .response_last     (response_last),
    .response_error    (response_error),
    .response_free     (response_free),
    .fast_data_valid   (fast_data_valid),
    .fast_data_slot    (fast_data_slot),
    .fast_data_beat    (fast_data_beat),
    .fast_data_error   (fast_data_error),
    .fast_data         (fast_data),
    .fast_data_grant   (fast_data_grant),
    .slow_forward      (slow_forward),
    .slow_forward_entry (slow_forward_entry),
    .slow_data_valid   (slow_data_valid),
    .slow_data_slot    (slow_data_slot),
    .slow_data_beat    (slow_data_beat),
    .slow_data_error   (slow_data_error),
    .slow_data         (slow_data),
    .slow_data_grant   (slow_data_grant),
    .fast_write_done   (fast_write_done),
    .fast_write_slot   (fast_write_slot),
    .slow_write_done   (slow_write_done),
    .slow_write_slot   (slow_write_slot),
    .tag_write_done    (tag_write_done),
    .tag_write_slot    (tag_write_slot),
    .fill_data_valid   (fill_data_valid),
    .fill_data_beat    (fill_data_beat),
    .fill_data_error   (fill_data_error),
    .fill_data         (fill_data),
    .buffer_request    (buffer_request),
    .buffer_slot       (buffer_slot),
    .buffer_line       (buffer_line),
    .buffer_grant      (buffer_grant),
    .buffer_data_valid (buffer_data_valid),
    .buffer_data       (buffer_read_data),
    .count_error       (count_error),
    .idle              (resp_idle)
  );

  // nothing in flight anywhere
  always_ff @(posedge clk_mc) begin
    if (!rst_n)
      engine_idle <= 1'b0;
    else
      engine_idle <= host_idle && tracker_idle && remap_idle && swap_idle && fast_idle && slow_idle && resp_idle;
  end

endmodule
