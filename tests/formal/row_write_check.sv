// rsp_ingress against a copy whose tag_pending is stuck at 1 in the row buffer write enable of
// beat 0. Every output but that enable must agree, and an extra write of the copy must land on
// beat 0 of a row slot that is not in use.
module row_write_check
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  input  logic                   rsp_valid,
  input  logic [BEAT_BITS-1:0]   rsp_data,
  input  logic [TAG_BITS-1:0]    rsp_tag,
  input  logic                   rsp_last,
  input  logic                   tag_pending,
  input  logic [WAITER_BITS-1:0] copy_head,
  input  logic [COUNT_BITS-1:0]  copy_count,
  input  logic                   row_release_valid,
  input  logic [SLOT_BITS-1:0]   row_release_slot,
  input  logic                   ready_pop
);

  logic                   rsp_ready [2];
  logic [TAG_BITS-1:0]    tag_query [2];
  logic                   close_valid [2];
  logic [TAG_BITS-1:0]    close_tag [2];
  logic                   copy_read_valid [2];
  logic [TAG_BITS-1:0]    copy_read_tag [2];
  logic                   free_valid [2];
  logic [TAG_BITS-1:0]    free_tag [2];
  logic                   write_enable [2];
  logic [6:0]             write_address [2];
  logic [BEAT_BITS-1:0]   write_data [2];
  logic                   ready_valid [2];
  logic [SLOT_BITS-1:0]   ready_row_slot [2];
  logic [WAITER_BITS-1:0] ready_head [2];
  logic [COUNT_BITS-1:0]  ready_count [2];
  logic                   count_drop [2];
  logic                   count_protocol_error [2];
  logic                   idle [2];

  rsp_ingress u_real (
    .clk (clk), .core_rst_n (core_rst_n), .test_mode (test_mode),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready[0]), .rsp_data (rsp_data), .rsp_tag (rsp_tag), .rsp_last (rsp_last),
    .tag_query (tag_query[0]), .tag_pending (tag_pending), .close_valid (close_valid[0]), .close_tag (close_tag[0]),
    .copy_read_valid (copy_read_valid[0]), .copy_read_tag (copy_read_tag[0]), .copy_head (copy_head),
    .copy_count (copy_count), .free_valid (free_valid[0]), .free_tag (free_tag[0]),
    .rowbuf_write_enable (write_enable[0]), .rowbuf_write_address (write_address[0]), .rowbuf_write_data (write_data[0]),
    .row_release_valid (row_release_valid), .row_release_slot (row_release_slot),
    .ready_valid (ready_valid[0]), .ready_row_slot (ready_row_slot[0]), .ready_head (ready_head[0]),
    .ready_count (ready_count[0]), .ready_pop (ready_pop),
    .count_drop (count_drop[0]), .count_protocol_error (count_protocol_error[0]), .idle (idle[0])
  );

  rsp_ingress_mutant u_mutant (
    .clk (clk), .core_rst_n (core_rst_n), .test_mode (test_mode),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready[1]), .rsp_data (rsp_data), .rsp_tag (rsp_tag), .rsp_last (rsp_last),
    .tag_query (tag_query[1]), .tag_pending (tag_pending), .close_valid (close_valid[1]), .close_tag (close_tag[1]),
    .copy_read_valid (copy_read_valid[1]), .copy_read_tag (copy_read_tag[1]), .copy_head (copy_head),
    .copy_count (copy_count), .free_valid (free_valid[1]), .free_tag (free_tag[1]),
    .rowbuf_write_enable (write_enable[1]), .rowbuf_write_address (write_address[1]), .rowbuf_write_data (write_data[1]),
    .row_release_valid (row_release_valid), .row_release_slot (row_release_slot),
    .ready_valid (ready_valid[1]), .ready_row_slot (ready_row_slot[1]), .ready_head (ready_head[1]),
    .ready_count (ready_count[1]), .ready_pop (ready_pop),
    .count_drop (count_drop[1]), .count_protocol_error (count_protocol_error[1]), .idle (idle[1])
  );

  // state
  // The copies differ only in the comb term of the write enable, so every register agrees.
  always_comb begin
    assert (u_real.ready_q == u_mutant.ready_q);
    assert (u_real.main_valid_q == u_mutant.main_valid_q);
    assert (u_real.main_q == u_mutant.main_q);
    assert (u_real.skid_valid_q == u_mutant.skid_valid_q);
    assert (u_real.skid_q == u_mutant.skid_q);
    assert (u_real.beat_q == u_mutant.beat_q);
    assert (u_real.row_tag_q == u_mutant.row_tag_q);
    assert (u_real.row_pending_q == u_mutant.row_pending_q);
    assert (u_real.row_slot_q == u_mutant.row_slot_q);
    assert (u_real.row_error_q == u_mutant.row_error_q);
    assert (u_real.slot_in_use_q == u_mutant.slot_in_use_q);
    assert (u_real.slot_free_valid_q == u_mutant.slot_free_valid_q);
    assert (u_real.slot_free_index_q == u_mutant.slot_free_index_q);
    assert (u_real.close_valid_q == u_mutant.close_valid_q);
    assert (u_real.close_tag_q == u_mutant.close_tag_q);
    assert (u_real.finish_q == u_mutant.finish_q);
    assert (u_real.finish_slot_q == u_mutant.finish_slot_q);
    assert (u_real.finish_tag_q == u_mutant.finish_tag_q);
    assert (u_real.ready_write_q == u_mutant.ready_write_q);
    assert (u_real.ready_read_q == u_mutant.ready_read_q);
    assert (u_real.ready_count_q == u_mutant.ready_count_q);
    assert (u_real.count_drop_q == u_mutant.count_drop_q);
    assert (u_real.count_error_q == u_mutant.count_error_q);
    for (int e = 0; e < SLOTS; e++) assert (u_real.ready_entry_q[e] == u_mutant.ready_entry_q[e]);
    if (u_real.slot_free_valid_q) assert (!u_real.slot_in_use_q[u_real.slot_free_index_q]);
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_gate
    always_comb assert (u_real.g_ready[e].u_gate.u_icg.enable_latch == u_mutant.g_ready[e].u_gate.u_icg.enable_latch);
  end

  // outputs
  always_comb begin
    assert (rsp_ready[0] == rsp_ready[1]);
    assert (tag_query[0] == tag_query[1]);
    assert (close_valid[0] == close_valid[1]);
    assert (close_tag[0] == close_tag[1]);
    assert (copy_read_valid[0] == copy_read_valid[1]);
    assert (copy_read_tag[0] == copy_read_tag[1]);
    assert (free_valid[0] == free_valid[1]);
    assert (free_tag[0] == free_tag[1]);
    assert (write_address[0] == write_address[1]);
    assert (write_data[0] == write_data[1]);
    assert (ready_valid[0] == ready_valid[1]);
    assert (ready_row_slot[0] == ready_row_slot[1]);
    assert (ready_head[0] == ready_head[1]);
    assert (ready_count[0] == ready_count[1]);
    assert (count_drop[0] == count_drop[1]);
    assert (count_protocol_error[0] == count_protocol_error[1]);
    assert (idle[0] == idle[1]);

    // extra writes
    assert (!write_enable[0] || write_enable[1]);
    if (write_enable[1] && !write_enable[0]) begin
      assert (write_address[0][1:0] == 2'd0);
      assert (u_real.slot_free_valid_q && !u_real.slot_in_use_q[write_address[0][6:2]]);
    end

    // a slot taken into use has its beat 0 written in the same cycle
    if (u_real.allocate) assert (write_enable[0] && write_address[0] == {u_real.slot_free_index_q, 2'd0});
  end

endmodule
