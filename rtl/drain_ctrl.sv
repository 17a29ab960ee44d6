// Walks the waiter list of each returned row and queues one pooling job per waiter.
module drain_ctrl
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  // READY QUEUE
  input  logic                   ready_valid,
  input  logic [SLOT_BITS-1:0]   ready_row_slot,
  input  logic [WAITER_BITS-1:0] ready_head,
  input  logic [COUNT_BITS-1:0]  ready_count,
  output logic                   ready_pop,

  // WAITER READS
  output logic                   drain_read_valid,
  output logic [WAITER_BITS-1:0] drain_read_id,
  input  logic                   drain_read_grant,
  input  logic [WAITER_BITS-1:0] drain_node_next,
  input  logic [SLOT_BITS-1:0]   drain_node_bag_slot,

  // JOBS
  output logic                   job_valid,
  input  logic                   job_ready,
  output logic [SLOT_BITS-1:0]   job_bag_slot,
  output logic [SLOT_BITS-1:0]   job_row_slot,
  output logic                   job_row_last,

  output logic                   idle
);

  localparam int JOB_ENTRIES = 4;
  localparam int JOB_BITS = 2 * SLOT_BITS + 1;

  logic                   walking_q;
  logic                   awaiting_q;
  logic [WAITER_BITS-1:0] node_q;
  logic [COUNT_BITS-1:0]  remaining_q;
  logic [SLOT_BITS-1:0]   row_slot_q;
  logic [JOB_BITS-1:0]    job_q [JOB_ENTRIES];
  logic [1:0]             job_write_q;
  logic [1:0]             job_read_q;
  logic [2:0]             job_count_q;

  logic                   job_room;
  logic                   granted;
  logic                   job_push;
  logic                   job_pop;
  logic                   row_done;
  logic [JOB_BITS-1:0]    job_word;

  // WALK
  // One node is read at a time and its next pointer is registered, so the read bank always comes from a flop.
  assign job_room = job_count_q < 3'(JOB_ENTRIES);
  assign drain_read_valid = walking_q & !awaiting_q & job_room;
  assign drain_read_id = node_q;
  assign granted = drain_read_valid & drain_read_grant;
  assign job_push = awaiting_q;
  assign row_done = remaining_q == '0;
  assign ready_pop = !walking_q & ready_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      walking_q <= 1'b0;
      awaiting_q <= 1'b0;
    end else begin
      if (ready_pop) begin
        walking_q <= 1'b1;
      end else if (awaiting_q & row_done) begin
        walking_q <= 1'b0;
      end
      awaiting_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_pop) begin
      node_q <= ready_head;
      remaining_q <= ready_count;
      row_slot_q <= ready_row_slot;
    end else begin
      if (granted) begin
        remaining_q <= remaining_q - 1'b1;
      end
      if (awaiting_q) begin
        node_q <= drain_node_next;
      end
    end
  end

  // JOB QUEUE
  assign job_word = {drain_node_bag_slot, row_slot_q, row_done};
  assign job_pop = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_q[job_write_q] <= job_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_write_q <= '0;
      job_read_q <= '0;
      job_count_q <= '0;
    end else begin
      if (job_push) begin
        job_write_q <= job_write_q + 1'b1;
      end
      if (job_pop) begin
        job_read_q <= job_read_q + 1'b1;
      end
      if (job_push & !job_pop) begin
        job_count_q <= job_count_q + 1'b1;
      end else if (job_pop & !job_push) begin
        job_count_q <= job_count_q - 1'b1;
      end
    end
  end

  assign job_valid = job_count_q != '0;
  assign {job_bag_slot, job_row_slot, job_row_last} = job_q[job_read_q];
  assign idle = !walking_q & (job_count_q == '0);

endmodule
