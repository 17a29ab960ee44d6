// Bag slots with bag ID, outstanding row count, last-seen and empty flags.
module bag_table
  import layton_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 test_mode,

  // ALLOCATION AND INDEX COUNT
  output logic                 slot_free_valid,
  output logic [SLOT_BITS-1:0] slot_free_index,
  input  logic                 bag_open_valid,
  input  logic [SLOT_BITS-1:0] bag_open_slot,
  input  logic [BAG_BITS-1:0]  bag_open_id,
  input  logic                 bag_index_valid,
  input  logic [SLOT_BITS-1:0] bag_index_slot,
  input  logic                 bag_index_last,

  // POOLING
  output logic [SLOTS-1:0]     bag_empty,
  input  logic                 empty_clear_valid,
  input  logic [SLOT_BITS-1:0] empty_clear_slot,
  input  logic                 job_done_valid,
  input  logic [SLOT_BITS-1:0] job_done_slot,

  // EGRESS
  output logic                 finish_valid,
  input  logic                 finish_ready,
  output logic [SLOT_BITS-1:0] finish_slot,
  output logic [BAG_BITS-1:0]  finish_bag,
  input  logic                 bag_release_valid,
  input  logic [SLOT_BITS-1:0] bag_release_slot,

  output logic                 count_row,
  output logic                 count_bag,
  output logic                 idle
);

  logic [SLOTS-1:0]      in_use_q;
  logic [SLOTS-1:0]      last_seen_q;
  logic [SLOTS-1:0]      offered_q;
  logic [SLOTS-1:0]      empty_q;
  logic [COUNT_BITS-1:0] outstanding_q [SLOTS];
  logic [BAG_BITS-1:0]   bag_id_q [SLOTS];
  logic                  free_valid_q;
  logic [SLOT_BITS-1:0]  free_index_q;
  logic                  finish_valid_q;
  logic [SLOT_BITS-1:0]  finish_slot_q;
  logic [BAG_BITS-1:0]   finish_bag_q;
  logic                  count_row_q;
  logic                  count_bag_q;

  logic [SLOTS-1:0]      open_hit;
  logic [SLOTS-1:0]      index_hit;
  logic [SLOTS-1:0]      done_hit;
  logic [SLOTS-1:0]      release_hit;
  logic [SLOTS-1:0]      clear_hit;
  logic [SLOTS-1:0]      in_use_next;
  logic [SLOTS-1:0]      finished;
  logic                  finish_load;
  logic                  free_found;
  logic [SLOT_BITS-1:0]  free_pick;
  logic                  finish_found;
  logic [SLOT_BITS-1:0]  finish_pick;
  logic [SLOTS-1:0]      offer_hit;

  // SLOT DECODE
  assign open_hit = decode_32(bag_open_slot) & {SLOTS{bag_open_valid}};
  assign index_hit = decode_32(bag_index_slot) & {SLOTS{bag_index_valid}};
  assign done_hit = decode_32(job_done_slot) & {SLOTS{job_done_valid}};
  assign release_hit = decode_32(bag_release_slot) & {SLOTS{bag_release_valid}};
  assign clear_hit = decode_32(empty_clear_slot) & {SLOTS{empty_clear_valid}};
  assign offer_hit = decode_32(finish_pick) & {SLOTS{finish_load & finish_found}};

  // SLOT FLAGS
  assign in_use_next = (in_use_q & ~release_hit) | open_hit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_use_q <= '0;
      last_seen_q <= '0;
      offered_q <= '0;
      empty_q <= '1;
    end else begin
      in_use_q <= in_use_next;
      last_seen_q <= (last_seen_q & ~open_hit) | (index_hit & {SLOTS{bag_index_last}});
      offered_q <= (offered_q & ~open_hit) | offer_hit;
      empty_q <= (empty_q & ~clear_hit) | open_hit;
    end
  end

  assign bag_empty = empty_q;

  // OUTSTANDING ROWS
  // A slot is opened with a count of zero, and the opening index is counted through the index port in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (open_hit[s]) begin
        outstanding_q[s] <= COUNT_BITS'(index_hit[s]);
      end else if (index_hit[s] & !done_hit[s]) begin
        outstanding_q[s] <= outstanding_q[s] + 1'b1;
      end else if (done_hit[s] & !index_hit[s]) begin
        outstanding_q[s] <= outstanding_q[s] - 1'b1;
      end
    end
  end

  // BAG IDS
  for (genvar s = 0; s < SLOTS; s++) begin : g_bag_id
    logic                gated_clk;
    logic [BAG_BITS-1:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (open_hit[s] | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= bag_open_id;
    end

    assign bag_id_q[s] = value_q;
  end

  // FREE SLOT PICK
  assign {free_found, free_pick} = first_one_32(~in_use_next);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_found;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= free_pick;
  end

  assign slot_free_valid = free_valid_q;
  assign slot_free_index = free_index_q;

  // FINISHED BAGS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      finished[s] = in_use_q[s] & last_seen_q[s] & !offered_q[s] & (outstanding_q[s] == '0);
    end
  end

  assign {finish_found, finish_pick} = first_one_32(finished);

  // A slot is marked offered when it enters the output register, so it is never picked twice.
  assign finish_load = !finish_valid_q | finish_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      finish_valid_q <= 1'b0;
    end else if (finish_load) begin
      finish_valid_q <= finish_found;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_load) begin
      finish_slot_q <= finish_pick;
      finish_bag_q <= bag_id_q[finish_pick];
    end
  end

  assign finish_valid = finish_valid_q;
  assign finish_slot = finish_slot_q;
  assign finish_bag = finish_bag_q;

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_row_q <= 1'b0;
      count_bag_q <= 1'b0;
    end else begin
      count_row_q <= job_done_valid;
      count_bag_q <= bag_release_valid;
    end
  end

  assign count_row = count_row_q;
  assign count_bag = count_bag_q;
  assign idle = !(|in_use_q);

endmodule
