// Pooling job sequencer and accumulator memories with read-modify-write forwarding.
module pool_ctrl #(
  parameter  int LANES    = 8,
  localparam int ELEMENTS = 16 / LANES
) (
  input  logic                   clk,
  input  logic                   core_rst_n,

  // JOBS
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [4:0]             job_bag_slot,
  input  logic [4:0]             job_row_slot,
  input  logic                   job_row_last,

  // BAG AND ROW SLOTS
  input  logic [31:0]            bag_empty,
  output logic                   empty_clear_valid,
  output logic [4:0]             empty_clear_slot,
  output logic                   job_done_valid,
  output logic [4:0]             job_done_slot,
  output logic                   row_release_valid,
  output logic [4:0]             row_release_slot,

  // ROW BUFFER READ
  output logic                   rowbuf_read_enable,
  output logic [6:0]             rowbuf_read_address,

  // EGRESS READ
  input  logic                   egress_read_request,
  input  logic [6:0]             egress_read_address,
  output logic                   egress_read_grant,
  output logic [511:0]           egress_read_data,

  // LANES
  output logic                   lane_clock_enable,
  output logic                   lane_capture,
  output logic                   lane_zero,
  output logic [ELEMENTS-1:0]    lane_forward_result,
  output logic [ELEMENTS-1:0]    lane_forward_delayed,
  output logic [511:0]           lane_accumulator_data,
  input  logic [32*LANES-1:0]    lane_result
);

  localparam int STEPS     = 4 * ELEMENTS;
  localparam int STEP_BITS = (ELEMENTS == 2) ? 3 : 2;

  logic                  job_active_q;
  logic [STEP_BITS-1:0]  job_step_q;
  logic [4:0]            job_bag_q;
  logic [4:0]            job_row_q;
  logic                  job_row_last_q;
  logic                  job_zero_q;

  logic                  read_step;
  logic [1:0]            read_beat;
  logic [6:0]            pool_address;
  logic                  pool_read;
  logic                  step_advance;
  logic                  last_step;
  logic                  job_accept;
  logic                  slot_empty;

  logic                  accumulator_read_enable;
  logic [6:0]            accumulator_read_address;
  logic [511:0]          accumulator_read_data;
  logic [511:0]          accumulator_write_data;
  logic [511:0]          accumulator_write_mask;

  logic                  empty_clear_valid_q;
  logic [4:0]            empty_clear_slot_q;
  logic                  row_release_valid_q;
  logic [4:0]            row_release_slot_q;
  logic                  job_done_valid_q;
  logic [4:0]            job_done_slot_q;

  logic                  capture_valid_q;
  logic [6:0]            capture_address_q;
  logic                  capture_zero_q;
  logic [ELEMENTS-1:0]   forward_result_q;
  logic [ELEMENTS-1:0]   forward_delayed_q;
  logic                  hold_valid;
  logic [6:0]            hold_address;
  logic                  align_valid_q;         // operands in the lane operand registers
  logic [6:0]            align_address_q;
  logic                  align_element_q;
  logic                  add_valid_q;
  logic [6:0]            add_address_q;
  logic                  add_element_q;
  logic                  round_valid_q;
  logic [6:0]            round_address_q;
  logic                  round_element_q;
  logic                  write_valid_q;         // lane result registers hold the write data
  logic [6:0]            write_address_q;
  logic                  write_element_q;

  // STEP DECODE
  // With two elements per lane a beat takes two cycles and every odd step leaves the read port
  // to the egress. With one element per lane the egress takes the port whenever it asks.
  assign read_step = (ELEMENTS == 1) | ~job_step_q[0];
  assign read_beat = job_step_q[STEP_BITS-1 -: 2];
  assign pool_address = {job_bag_q, read_beat};
  assign pool_read = job_active_q & read_step & ~((ELEMENTS == 1) & egress_read_request);
  assign step_advance = job_active_q & (~read_step | pool_read);
  assign last_step = (job_step_q == STEP_BITS'(STEPS - 1));
  assign job_ready = core_rst_n & (~job_active_q | (last_step & step_advance));
  assign job_accept = job_valid & job_ready;
  assign slot_empty = bag_empty[job_bag_slot];

  // JOB STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_active_q <= 1'b0;
      job_step_q <= '0;
    end
    else if (job_accept) begin
      job_active_q <= 1'b1;
      job_step_q <= '0;
    end
    else if (step_advance) begin
      job_active_q <= ~last_step;
      job_step_q <= job_step_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      job_bag_q <= job_bag_slot;
      job_row_q <= job_row_slot;
      job_row_last_q <= job_row_last;
      job_zero_q <= slot_empty;
    end
  end

  // EMPTY SLOT CLEAR AND ROW RELEASE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      empty_clear_valid_q <= 1'b0;
      row_release_valid_q <= 1'b0;
    end
    else begin
      empty_clear_valid_q <= job_accept & slot_empty;
      row_release_valid_q <= pool_read & job_row_last_q & (read_beat == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    empty_clear_slot_q <= job_bag_slot;
    row_release_slot_q <= job_row_q;
  end

  assign empty_clear_valid = empty_clear_valid_q;
  assign empty_clear_slot = empty_clear_slot_q;
  assign row_release_valid = row_release_valid_q;
  assign row_release_slot = row_release_slot_q;

  // READ PORT
  assign egress_read_grant = egress_read_request & ~pool_read;
  assign accumulator_read_enable = pool_read | egress_read_grant;
  assign accumulator_read_address = pool_read ? pool_address : egress_read_address;
  assign rowbuf_read_enable = pool_read;
  assign rowbuf_read_address = {job_row_q, read_beat};

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_valid_q <= 1'b0;
    end
    else begin
      capture_valid_q <= pool_read;
    end
  end

  // A write of the same address and element that is issued in the capture cycle comes from the
  // round stage, and one issued in the read cycle itself from the write stage.
  always_ff @(posedge clk) begin
    capture_address_q <= pool_address;
    capture_zero_q <= job_zero_q;
    for (int element = 0; element < ELEMENTS; element++) begin
      forward_result_q[element] <= round_valid_q & (round_address_q == pool_address) & (round_element_q == element[0]);
      forward_delayed_q[element] <= write_valid_q & (write_address_q == pool_address) & (write_element_q == element[0]);
    end
  end

  assign lane_capture = capture_valid_q;
  assign lane_zero = capture_zero_q;
  assign lane_forward_result = forward_result_q;
  assign lane_forward_delayed = forward_delayed_q;

  // HOLD STAGE
  // At 8 lanes the next job of a bag reads a beat 8 cycles after the last one, after both of
  // its element writes have landed, so the held second element needs no forwarding.
  if (ELEMENTS == 2) begin : g_hold
    logic       hold_valid_q;
    logic [6:0] hold_address_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        hold_valid_q <= 1'b0;
      end
      else begin
        hold_valid_q <= capture_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      hold_address_q <= capture_address_q;
    end

    assign hold_valid = hold_valid_q;
    assign hold_address = hold_address_q;
  end
  else begin : g_no_hold
    assign hold_valid = 1'b0;
    assign hold_address = '0;
  end

  // ADDER STAGES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      align_valid_q <= 1'b0;
      add_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end
    else begin
      align_valid_q <= capture_valid_q | hold_valid;
      add_valid_q <= align_valid_q;
      round_valid_q <= add_valid_q;
      write_valid_q <= round_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    align_address_q <= capture_valid_q ? capture_address_q : hold_address;
    align_element_q <= ~capture_valid_q;
    add_address_q <= align_address_q;
    add_element_q <= align_element_q;
    round_address_q <= add_address_q;
    round_element_q <= add_element_q;
    write_address_q <= round_address_q;
    write_element_q <= round_element_q;
  end

  assign lane_clock_enable = ~core_rst_n | capture_valid_q | hold_valid | align_valid_q | add_valid_q | round_valid_q | write_valid_q;

  // JOB DONE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_done_valid_q <= 1'b0;
    end
    else begin
      job_done_valid_q <= write_valid_q & (write_address_q[1:0] == 2'd3) & (write_element_q == 1'(ELEMENTS - 1));
    end
  end

  always_ff @(posedge clk) begin
    job_done_slot_q <= write_address_q[6:2];
  end

  assign job_done_valid = job_done_valid_q;
  assign job_done_slot = job_done_slot_q;

  // ACCUMULATOR WRITE DATA
  // Macro m holds elements 2m and 2m+1 of a beat. Each half is written by the lane that owns
  // that element, and at 8 lanes only the half of the element in the write stage is enabled.
  always_comb begin
    for (int half = 0; half < 16; half++) begin
      accumulator_write_data[32*half +: 32] = lane_result[32*(half / ELEMENTS) +: 32];
      accumulator_write_mask[32*half +: 32] = {32{(ELEMENTS == 1) | (write_element_q == half[0])}};
    end
  end

  // ACCUMULATOR MEMORIES
  for (genvar macro = 0; macro < 8; macro++) begin : g_accumulator
    sram_2p_128x64 u_accumulator (
      .clk           (clk),
      .read_enable   (accumulator_read_enable),
      .read_address  (accumulator_read_address),
      .read_data     (accumulator_read_data[64*macro +: 64]),
      .write_enable  (write_valid_q),
      .write_address (write_address_q),
      .write_data    (accumulator_write_data[64*macro +: 64]),
      .write_mask    (accumulator_write_mask[64*macro +: 64])
    );
  end

  assign egress_read_data = accumulator_read_data;
  assign lane_accumulator_data = accumulator_read_data;

endmodule
