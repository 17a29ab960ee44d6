// Row slots, part 1 of 2 (with slot_jobs_check.sv): rsp_ingress hands the pooling side only slots
// that it holds in use and that the pooling side does not already hold.
//
// `held` is the set of slots that the pooling side (drain_ctrl and pool_ctrl) holds: a slot joins
// it when the ready queue is popped and leaves it when the slot is released. Both checks build it
// the same way from the same four signals. This one assumes what slot_jobs_check proves, that only
// a held slot is released, and checks what slot_jobs_check assumes, that a popped slot is in use and
// not held. Each assumption constrains only the inputs of its own cycle, and every state has inputs
// that meet it (no release, no pop), so neither check can use it to rule out a state.
//
// slot_queue_bounded.sby runs this check on every trace of 16 cycles from the core reset only. The
// invariants below are meant to be inductive (each queued slot has one entry, at `position`, and
// the queue is full only when it names all 32 slots), but 1-step induction with them was still
// undecided after 30 minutes (yices), so this side is checked, not proved.
//
// The response port and the merge table's answers are free, the core reset may come in any cycle,
// and test_mode is low (functional mode).
module slot_queue_check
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

  localparam int READY_BITS = SLOT_BITS + WAITER_BITS + COUNT_BITS;

  logic                   ready_valid;
  logic [SLOT_BITS-1:0]   ready_row_slot;

  rsp_ingress u_rsp (
    .clk (clk), .core_rst_n (core_rst_n), .test_mode (test_mode),
    .rsp_valid (rsp_valid), .rsp_ready (), .rsp_data (rsp_data), .rsp_tag (rsp_tag), .rsp_last (rsp_last),
    .tag_query (), .tag_pending (tag_pending), .close_valid (), .close_tag (),
    .copy_read_valid (), .copy_read_tag (), .copy_head (copy_head), .copy_count (copy_count),
    .free_valid (), .free_tag (),
    .rowbuf_write_enable (), .rowbuf_write_address (), .rowbuf_write_data (),
    .row_release_valid (row_release_valid), .row_release_slot (row_release_slot),
    .ready_valid (ready_valid), .ready_row_slot (ready_row_slot), .ready_head (), .ready_count (),
    .ready_pop (ready_pop),
    .count_drop (), .count_protocol_error (), .idle ()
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
    assume (!test_mode);
    if (!started) assume (!core_rst_n);
    // drain_ctrl pops only a valid entry (ready_pop = !walking_q & ready_valid)
    if (ready_pop) assume (ready_valid);
    // proved by slot_jobs_check
    if (row_release_valid) assume (held[row_release_slot]);
  end

  // SLOTS ON THIS SIDE
  // The row being written (R), the free after its beat 3 (F) and the ready queue entries (Q). For
  // the queue, `queued` and `position` record which slots were pushed and where, from the push and
  // the pop alone, so that each queued slot has one entry and each entry one queued slot.
  logic [SLOTS-1:0] queued = '0;
  logic [4:0]       position [SLOTS];
  logic             entry_valid [SLOTS];
  logic [4:0]       entry_slot [SLOTS];
  logic             f_ref;
  logic             r_ref;

  always_ff @(posedge clk) begin
    if (!core_rst_n) queued <= '0;
    else queued <= (queued & ~(decode_32(ready_row_slot) & {SLOTS{ready_pop}}))
                 | (decode_32(u_rsp.finish_slot_q) & {SLOTS{u_rsp.finish_q}});
    if (u_rsp.finish_q) position[u_rsp.finish_slot_q] <= u_rsp.ready_write_q;
  end

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      entry_valid[e] = {1'b0, 5'(5'(e) - u_rsp.ready_read_q)} < u_rsp.ready_count_q;
      entry_slot[e] = u_rsp.ready_entry_q[e][READY_BITS-1 -: SLOT_BITS];
    end
    f_ref = u_rsp.finish_q;
    r_ref = (u_rsp.beat_q != 2'd0) && u_rsp.row_pending_q;
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      // what slot_jobs_check assumes: a popped slot is in use and not held
      if (ready_valid) assert (u_rsp.slot_in_use_q[ready_row_slot] && !held[ready_row_slot]);
      // every held slot is in use, so a read of a held slot reads a slot in use
      assert ((held & ~u_rsp.slot_in_use_q) == '0);
      // the free slot is free (the extra write of mutant 99 goes there)
      if (u_rsp.slot_free_valid_q) assert (!u_rsp.slot_in_use_q[u_rsp.slot_free_index_q]);

      // invariants
      assert (u_rsp.ready_count_q <= 6'd32);
      assert (u_rsp.ready_write_q == 5'(u_rsp.ready_read_q + 5'(u_rsp.ready_count_q)));
      assert (6'($countones(queued)) == u_rsp.ready_count_q);
      assert ((queued & ~u_rsp.slot_in_use_q) == '0);
      assert ((queued & held) == '0);
      for (int e = 0; e < SLOTS; e++) begin
        if (entry_valid[e]) assert (queued[entry_slot[e]] && position[entry_slot[e]] == 5'(e));
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (queued[s]) assert (entry_valid[position[s]] && entry_slot[position[s]] == 5'(s));
      end
      if (f_ref) assert (u_rsp.beat_q == 2'd0 && u_rsp.slot_in_use_q[u_rsp.finish_slot_q]
                         && !held[u_rsp.finish_slot_q] && !queued[u_rsp.finish_slot_q]);
      if (r_ref) assert (u_rsp.slot_in_use_q[u_rsp.row_slot_q] && !held[u_rsp.row_slot_q]
                         && !queued[u_rsp.row_slot_q]);
    end
  end

endmodule
