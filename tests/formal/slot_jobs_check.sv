// Row slots, part 2 of 2 (with slot_queue_check.sv): pool_ctrl reads the row buffer only in slots
// that the pooling side holds, and releases only held slots.
//
// `held` is built as in slot_queue_check from the pop of the ready queue and the release. This
// check assumes what slot_queue_check states, that a popped slot is not held, and proves what
// slot_queue_check assumes, that only a held slot is released. slot_queue_check also states that
// every held slot is in use and that the free slot is not, so together they give that pool_ctrl
// never reads a free row slot, nor the slot whose beat 0 the copy with mutant 99 writes. This
// check is proved (1-step induction on one clock); slot_queue_check is only bounded.
//
// The ready queue's entries, the waiter nodes and the bag table are free, with the structural tie
// that the waiter list grants a drain read only while it is requested. The core reset may come in
// any cycle.
//
// A held slot's row is, in pipeline order, the drain walk (D), jobs in the job queue (J) and in
// pool_ctrl (P), and the release after the read of beat 3 of its last job (G). A job that is not
// its row's last is followed by another job of the same slot or by the walk. D, G and each last
// job name distinct held slots.
module slot_jobs_check
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   ready_valid,
  input  logic [SLOT_BITS-1:0]   ready_row_slot,
  input  logic [WAITER_BITS-1:0] ready_head,
  input  logic [COUNT_BITS-1:0]  ready_count,
  input  logic                   waiter_grant,
  input  logic [WAITER_BITS-1:0] drain_node_next,
  input  logic [SLOT_BITS-1:0]   drain_node_bag_slot,
  input  logic [31:0]            bag_empty,
  input  logic                   egress_read_request,
  input  logic [6:0]             egress_read_address,
  input  logic [255:0]           lane_result
);

  logic                   ready_pop;
  logic                   drain_read_valid;
  logic                   drain_read_grant;
  logic                   job_valid;
  logic                   job_ready;
  logic [SLOT_BITS-1:0]   job_bag_slot;
  logic [SLOT_BITS-1:0]   job_row_slot;
  logic                   job_row_last;
  logic                   row_release_valid;
  logic [SLOT_BITS-1:0]   row_release_slot;
  logic                   rowbuf_read_enable;
  logic [6:0]             rowbuf_read_address;

  // waiter_list grants a drain read only while it is requested
  assign drain_read_grant = drain_read_valid & waiter_grant;

  drain_ctrl u_drain (
    .clk (clk), .core_rst_n (core_rst_n),
    .ready_valid (ready_valid), .ready_row_slot (ready_row_slot), .ready_head (ready_head),
    .ready_count (ready_count), .ready_pop (ready_pop),
    .drain_read_valid (drain_read_valid), .drain_read_id (), .drain_read_grant (drain_read_grant),
    .drain_node_next (drain_node_next), .drain_node_bag_slot (drain_node_bag_slot),
    .job_valid (job_valid), .job_ready (job_ready), .job_bag_slot (job_bag_slot),
    .job_row_slot (job_row_slot), .job_row_last (job_row_last), .idle ()
  );

  pool_ctrl #(.LANES (8)) u_pool (
    .clk (clk), .core_rst_n (core_rst_n),
    .job_valid (job_valid), .job_ready (job_ready), .job_bag_slot (job_bag_slot),
    .job_row_slot (job_row_slot), .job_row_last (job_row_last), .bag_empty (bag_empty),
    .empty_clear_valid (), .empty_clear_slot (), .job_done_valid (), .job_done_slot (),
    .row_release_valid (row_release_valid), .row_release_slot (row_release_slot),
    .rowbuf_read_enable (rowbuf_read_enable), .rowbuf_read_address (rowbuf_read_address),
    .egress_read_request (egress_read_request), .egress_read_address (egress_read_address),
    .egress_read_grant (), .egress_read_data (),
    .lane_clock_enable (), .lane_capture (), .lane_zero (), .lane_forward_result (), .lane_forward_delayed (),
    .lane_accumulator_data (), .lane_result (lane_result)
  );

  // SLOTS HELD BY THE POOLING SIDE
  logic [SLOTS-1:0] held = '0;
  always_ff @(posedge clk) begin
    if (!core_rst_n) held <= '0;
    else held <= (held & ~(decode_32(row_release_slot) & {SLOTS{row_release_valid}}))
               | (decode_32(ready_row_slot) & {SLOTS{ready_pop}});
  end

  // ENVIRONMENT
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!core_rst_n);
    // proved by slot_queue_check
    if (ready_pop) assume (!held[ready_row_slot]);
  end

  // REFERENCES
  logic       d_ref;
  logic [4:0] d_slot;
  logic       j_ref [4];   // job queue by position, 0 the oldest
  logic [4:0] j_slot [4];
  logic       j_last [4];
  logic       p_ref;       // pool_ctrl's job while reads are still to come
  logic [4:0] p_slot;
  logic       p_last;
  logic       g_ref;
  logic [4:0] g_slot;

  localparam int ROW_REFS = 7;
  logic       row_ref [ROW_REFS];
  logic [4:0] row_slot [ROW_REFS];

  always_comb begin
    d_ref = u_drain.walking_q;
    d_slot = u_drain.row_slot_q;
    for (int p = 0; p < 4; p++) begin
      j_ref[p] = 3'(p) < u_drain.job_count_q;
      j_slot[p] = u_drain.job_q[2'(u_drain.job_read_q + 2'(p))][5:1];
      j_last[p] = u_drain.job_q[2'(u_drain.job_read_q + 2'(p))][0];
    end
    p_ref = u_pool.job_active_q && (u_pool.job_step_q != 3'd7);
    p_slot = u_pool.job_row_q;
    p_last = u_pool.job_row_last_q;
    g_ref = u_pool.row_release_valid_q;
    g_slot = u_pool.row_release_slot_q;

    row_ref[0] = g_ref;            row_slot[0] = g_slot;
    row_ref[1] = p_ref && p_last;  row_slot[1] = p_slot;
    for (int p = 0; p < 4; p++) begin
      row_ref[2 + p] = j_ref[p] && j_last[p];
      row_slot[2 + p] = j_slot[p];
    end
    row_ref[6] = d_ref;            row_slot[6] = d_slot;
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      // the claim: the row buffer is read only in held slots
      if (rowbuf_read_enable) assert (held[rowbuf_read_address[6:2]]);
      // what slot_queue_check assumes: only a held slot is released
      if (row_release_valid) assert (held[row_release_slot]);

      // invariants
      assert (u_drain.job_count_q <= 3'd4);
      assert (u_drain.job_write_q == 2'(u_drain.job_read_q + 2'(u_drain.job_count_q)));
      if (u_drain.awaiting_q) assert (u_drain.walking_q && u_drain.job_count_q <= 3'd3);
      // the release follows the read of beat 3 of a last job
      if (g_ref) assert (u_pool.job_active_q && u_pool.job_step_q == 3'd7 && p_last && p_slot == g_slot);
      // a job that is not its row's last is followed by a job of the same slot or by the walk
      if (p_ref && !p_last) begin
        if (j_ref[0]) assert (j_slot[0] == p_slot);
        else assert (d_ref && d_slot == p_slot);
      end
      for (int p = 0; p < 4; p++) begin
        if (j_ref[p] && !j_last[p]) begin
          if (p < 3 && j_ref[(p + 1) % 4]) assert (j_slot[(p + 1) % 4] == j_slot[p]);
          else assert (d_ref && d_slot == j_slot[p]);
        end
      end
      // rows: held and distinct
      for (int a = 0; a < ROW_REFS; a++) begin
        if (row_ref[a]) assert (held[row_slot[a]]);
        for (int b = a + 1; b < ROW_REFS; b++) begin
          if (row_ref[a] && row_ref[b]) assert (row_slot[a] != row_slot[b]);
        end
      end
    end
  end

endmodule

// Accumulator macro, read data unused.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule
