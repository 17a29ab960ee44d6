// Layton-EMB embedding gather and pooling engine.
module layton_emb (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // INDEX STREAM
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,

  // POOLED OUTPUT
  output logic         pool_valid,
  input  logic         pool_ready,
  output logic [255:0] pool_data,
  output logic [15:0]  pool_bag,
  output logic         pool_last,

  // FABRIC REQUEST
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [7:0]   req_tag,

  // FABRIC RESPONSE
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic [7:0]   rsp_tag,
  input  logic         rsp_last,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  import layton_pkg::*;

  localparam int LANES = 8;
  localparam int ELEMENTS = 16 / LANES;

  // Scan chains are stitched by the flow, so the RTL only reserves the ports.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .rst_pin_n    (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk          (pclk),
    .rst_pin_n    (presetn),
    .test_mode    (test_mode),
    .reset_n_sync (apb_rst_n)
  );

  // CONFIGURATION
  logic                       cfg_request;
  logic [11:0]                cfg_address;
  logic                       cfg_write;
  logic [31:0]                cfg_write_data;
  logic                       cfg_acknowledge;
  logic [31:0]                cfg_read_data;
  logic                       cfg_error;
  logic                       enable;
  logic [16*ADDRESS_BITS-1:0] table_base;
  logic                       core_idle;
  logic                       count_index;
  logic                       count_read;
  logic                       count_merge;
  logic                       count_row;
  logic                       count_bag;
  logic                       count_retry;
  logic                       count_drop;
  logic                       count_protocol_error;

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_n      (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_request     (cfg_request),
    .cfg_address     (cfg_address),
    .cfg_write       (cfg_write),
    .cfg_write_data  (cfg_write_data),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_read_data   (cfg_read_data),
    .cfg_error       (cfg_error)
  );

  cfg_regs u_cfg_regs (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .cfg_request          (cfg_request),
    .cfg_address          (cfg_address),
    .cfg_write            (cfg_write),
    .cfg_write_data       (cfg_write_data),
    .cfg_acknowledge      (cfg_acknowledge),
    .cfg_read_data        (cfg_read_data),
    .cfg_error            (cfg_error),
    .core_idle            (core_idle),
    .count_index          (count_index),
    .count_read           (count_read),
    .count_merge          (count_merge),
    .count_row            (count_row),
    .count_bag            (count_bag),
    .count_retry          (count_retry),
    .count_drop           (count_drop),
    .count_protocol_error (count_protocol_error),
    .enable               (enable),
    .table_base           (table_base)
  );

  // INDEX INGRESS AND BAG SLOTS
  logic                  slot_free_valid;
  logic [SLOT_BITS-1:0]  slot_free_index;
  logic                  bag_open_valid;
  logic [SLOT_BITS-1:0]  bag_open_slot;
  logic [BAG_BITS-1:0]   bag_open_id;
  logic                  bag_index_valid;
  logic [SLOT_BITS-1:0]  bag_index_slot;
  logic                  bag_index_last;
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [TABLE_BITS-1:0] lookup_table;
  logic [ROW_BITS-1:0]   lookup_row;
  logic [SLOT_BITS-1:0]  lookup_bag_slot;
  logic [SET_BITS-1:0]   lookup_set;
  logic [SLOTS-1:0]      bag_empty;
  logic                  empty_clear_valid;
  logic [SLOT_BITS-1:0]  empty_clear_slot;
  logic                  job_done_valid;
  logic [SLOT_BITS-1:0]  job_done_slot;
  logic                  finish_valid;
  logic                  finish_ready;
  logic [SLOT_BITS-1:0]  finish_slot;
  logic [BAG_BITS-1:0]   finish_bag;
  logic                  bag_release_valid;
  logic [SLOT_BITS-1:0]  bag_release_slot;
  logic                  ingress_idle;
  logic                  bag_idle;

  idx_ingress u_idx_ingress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .enable          (enable),
    .idx_valid       (idx_valid),
    .idx_ready       (idx_ready),
    .idx_data        (idx_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_index (slot_free_index),
    .bag_open_valid  (bag_open_valid),
    .bag_open_slot   (bag_open_slot),
    .bag_open_id     (bag_open_id),
    .bag_index_valid (bag_index_valid),
    .bag_index_slot  (bag_index_slot),
    .bag_index_last  (bag_index_last),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_table    (lookup_table),
    .lookup_row      (lookup_row),
    .lookup_bag_slot (lookup_bag_slot),
    .count_index     (count_index),
    .idle            (ingress_idle)
  );

  bag_table u_bag_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .slot_free_valid   (slot_free_valid),
    .slot_free_index   (slot_free_index),
    .bag_open_valid    (bag_open_valid),
    .bag_open_slot     (bag_open_slot),
    .bag_open_id       (bag_open_id),
    .bag_index_valid   (bag_index_valid),
    .bag_index_slot    (bag_index_slot),
    .bag_index_last    (bag_index_last),
    .bag_empty         (bag_empty),
    .empty_clear_valid (empty_clear_valid),
    .empty_clear_slot  (empty_clear_slot),
    .job_done_valid    (job_done_valid),
    .job_done_slot     (job_done_slot),
    .finish_valid      (finish_valid),
    .finish_ready      (finish_ready),
    .finish_slot       (finish_slot),
    .finish_bag        (finish_bag),
    .bag_release_valid (bag_release_valid),
    .bag_release_slot  (bag_release_slot),
    .count_row         (count_row),
    .count_bag         (count_bag),
    .idle              (bag_idle)
  );

  set_hash u_set_hash (
    .table_id (lookup_table),
    .row      (lookup_row),
    .set      (lookup_set)
  );

  // MERGE TABLE AND WAITER LIST
  logic                   waiter_room_one;
  logic                   waiter_room_two;
  logic                   request_room_one;
  logic                   request_room_two;
  logic                   append_valid;
  logic [WAITER_BITS-1:0] append_id;
  logic [WAITER_BITS-1:0] append_next;
  logic [SLOT_BITS-1:0]   append_bag_slot;
  logic                   request_push;
  logic [TABLE_BITS-1:0]  request_table;
  logic [ROW_BITS-1:0]    request_row;
  logic [TAG_BITS-1:0]    request_tag;
  logic [TAG_BITS-1:0]    tag_query;
  logic                   tag_pending;
  logic                   close_valid;
  logic [TAG_BITS-1:0]    close_tag;
  logic                   copy_read_valid;
  logic [TAG_BITS-1:0]    copy_read_tag;
  logic [WAITER_BITS-1:0] copy_head;
  logic [COUNT_BITS-1:0]  copy_count;
  logic                   free_valid;
  logic [TAG_BITS-1:0]    free_tag;
  logic                   merge_idle;

  merge_table u_merge_table (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_table     (lookup_table),
    .lookup_row       (lookup_row),
    .lookup_set       (lookup_set),
    .lookup_bag_slot  (lookup_bag_slot),
    .waiter_room_one  (waiter_room_one),
    .waiter_room_two  (waiter_room_two),
    .request_room_one (request_room_one),
    .request_room_two (request_room_two),
    .append_valid     (append_valid),
    .append_id        (append_id),
    .append_next      (append_next),
    .append_bag_slot  (append_bag_slot),
    .request_push     (request_push),
    .request_table    (request_table),
    .request_row      (request_row),
    .request_tag      (request_tag),
    .tag_query        (tag_query),
    .tag_pending      (tag_pending),
    .close_valid      (close_valid),
    .close_tag        (close_tag),
    .copy_read_valid  (copy_read_valid),
    .copy_read_tag    (copy_read_tag),
    .copy_head        (copy_head),
    .copy_count       (copy_count),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .count_merge      (count_merge),
    .count_retry      (count_retry),
    .idle             (merge_idle)
  );

  logic                   drain_read_valid;
  logic [WAITER_BITS-1:0] drain_read_id;
  logic                   drain_read_grant;
  logic [WAITER_BITS-1:0] drain_node_next;
  logic [SLOT_BITS-1:0]   drain_node_bag_slot;

  waiter_list u_waiter_list (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .append_valid        (append_valid),
    .append_id           (append_id),
    .append_next         (append_next),
    .append_bag_slot     (append_bag_slot),
    .drain_read_valid    (drain_read_valid),
    .drain_read_id       (drain_read_id),
    .drain_read_grant    (drain_read_grant),
    .drain_node_next     (drain_node_next),
    .drain_node_bag_slot (drain_node_bag_slot),
    .room_one            (waiter_room_one),
    .room_two            (waiter_room_two)
  );

  // FABRIC REQUESTS
  logic request_idle;

  req_issue u_req_issue (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .request_push  (request_push),
    .request_table (request_table),
    .request_row   (request_row),
    .request_tag   (request_tag),
    .room_one      (request_room_one),
    .room_two      (request_room_two),
    .table_base    (table_base),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .count_read    (count_read),
    .idle          (request_idle)
  );

  // FABRIC RESPONSES AND DRAIN
  logic                   rowbuf_write_enable;
  logic [6:0]             rowbuf_write_address;
  logic [BEAT_BITS-1:0]   rowbuf_write_data;
  logic                   row_release_valid;
  logic [SLOT_BITS-1:0]   row_release_slot;
  logic                   ready_valid;
  logic [SLOT_BITS-1:0]   ready_row_slot;
  logic [WAITER_BITS-1:0] ready_head;
  logic [COUNT_BITS-1:0]  ready_count;
  logic                   ready_pop;
  logic                   response_idle;
  logic                   job_valid;
  logic                   job_ready;
  logic [SLOT_BITS-1:0]   job_bag_slot;
  logic [SLOT_BITS-1:0]   job_row_slot;
  logic                   job_row_last;
  logic                   drain_idle;

  rsp_ingress u_rsp_ingress (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_data             (rsp_data),
    .rsp_tag              (rsp_tag),
    .rsp_last             (rsp_last),
    .tag_query            (tag_query),
    .tag_pending          (tag_pending),
    .close_valid          (close_valid),
    .close_tag            (close_tag),
    .copy_read_valid      (copy_read_valid),
    .copy_read_tag        (copy_read_tag),
    .copy_head            (copy_head),
    .copy_count           (copy_count),
    .free_valid           (free_valid),
    .free_tag             (free_tag),
    .rowbuf_write_enable  (rowbuf_write_enable),
    .rowbuf_write_address (rowbuf_write_address),
    .rowbuf_write_data    (rowbuf_write_data),
    .row_release_valid    (row_release_valid),
    .row_release_slot     (row_release_slot),
    .ready_valid          (ready_valid),
    .ready_row_slot       (ready_row_slot),
    .ready_head           (ready_head),
    .ready_count          (ready_count),
    .ready_pop            (ready_pop),
    .count_drop           (count_drop),
    .count_protocol_error (count_protocol_error),
    .idle                 (response_idle)
  );

  drain_ctrl u_drain_ctrl (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .ready_valid         (ready_valid),
    .ready_row_slot      (ready_row_slot),
    .ready_head          (ready_head),
    .ready_count         (ready_count),
    .ready_pop           (ready_pop),
    .drain_read_valid    (drain_read_valid),
    .drain_read_id       (drain_read_id),
    .drain_read_grant    (drain_read_grant),
    .drain_node_next     (drain_node_next),
    .drain_node_bag_slot (drain_node_bag_slot),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_bag_slot        (job_bag_slot),
    .job_row_slot        (job_row_slot),
    .job_row_last        (job_row_last),
    .idle                (drain_idle)
  );

  assign core_idle = ingress_idle & bag_idle & merge_idle & request_idle & response_idle & drain_idle;

  // ROW BUFFER
  logic                 rowbuf_read_enable;
  logic [6:0]           rowbuf_read_address;
  logic [BEAT_BITS-1:0] rowbuf_read_data;

  row_buffer u_row_buffer (
    .clk                  (clk),
    .rowbuf_write_enable  (rowbuf_write_enable),
    .rowbuf_write_address (rowbuf_write_address),
    .rowbuf_write_data    (rowbuf_write_data),
    .rowbuf_read_enable   (rowbuf_read_enable),
    .rowbuf_read_address  (rowbuf_read_address),
    .rowbuf_read_data     (rowbuf_read_data)
  );

  // POOLING
  logic                   egress_read_request;
  logic [6:0]             egress_read_address;
  logic                   egress_read_grant;
  logic [511:0]           egress_read_data;
  logic                   lane_clock_enable;
  logic                   lane_capture;
  logic                   lane_zero;
  logic [ELEMENTS-1:0]    lane_forward_result;
  logic [ELEMENTS-1:0]    lane_forward_delayed;
  logic [511:0]           lane_accumulator_data;
  logic [32*LANES-1:0]    lane_result;

  pool_ctrl #(
    .LANES (LANES)
  ) u_pool_ctrl (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_bag_slot          (job_bag_slot),
    .job_row_slot          (job_row_slot),
    .job_row_last          (job_row_last),
    .bag_empty             (bag_empty),
    .empty_clear_valid     (empty_clear_valid),
    .empty_clear_slot      (empty_clear_slot),
    .job_done_valid        (job_done_valid),
    .job_done_slot         (job_done_slot),
    .row_release_valid     (row_release_valid),
    .row_release_slot      (row_release_slot),
    .rowbuf_read_enable    (rowbuf_read_enable),
    .rowbuf_read_address   (rowbuf_read_address),
    .egress_read_request   (egress_read_request),
    .egress_read_address   (egress_read_address),
    .egress_read_grant     (egress_read_grant),
    .egress_read_data      (egress_read_data),
    .lane_clock_enable     (lane_clock_enable),
    .lane_capture          (lane_capture),
    .lane_zero             (lane_zero),
    .lane_forward_result   (lane_forward_result),
    .lane_forward_delayed  (lane_forward_delayed),
    .lane_accumulator_data (lane_accumulator_data),
    .lane_result           (lane_result)
  );

  // Lane l adds row elements ELEMENTS*l and up into the accumulator elements of the same numbers.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pool_lane #(
      .LANES (LANES)
    ) u_pool_lane (
      .clk              (clk),
      .test_mode        (test_mode),
      .clock_enable     (lane_clock_enable),
      .capture          (lane_capture),
      .accumulator_zero (lane_zero),
      .forward_result   (lane_forward_result),
      .forward_delayed  (lane_forward_delayed),
      .accumulator_data (lane_accumulator_data[32*ELEMENTS*l +: 32*ELEMENTS]),
      .row_data         (rowbuf_read_data[16*ELEMENTS*l +: 16*ELEMENTS]),
      .result           (lane_result[32*l +: 32])
    );
  end

  // POOLED OUTPUT
  pool_egress u_pool_egress (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .finish_valid        (finish_valid),
    .finish_ready        (finish_ready),
    .finish_slot         (finish_slot),
    .finish_bag          (finish_bag),
    .egress_read_request (egress_read_request),
    .egress_read_address (egress_read_address),
    .egress_read_grant   (egress_read_grant),
    .egress_read_data    (egress_read_data),
    .bag_release_valid   (bag_release_valid),
    .bag_release_slot    (bag_release_slot),
    .pool_valid          (pool_valid),
    .pool_ready          (pool_ready),
    .pool_data           (pool_data),
    .pool_bag            (pool_bag),
    .pool_last           (pool_last)
  );

endmodule
