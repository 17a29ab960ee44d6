// Lane 0 behind pool_ctrl twice: one copy on lane_clock_enable, the other on a clock enable held
// at 1, which is lane_clock_enable with add_valid_q stuck at 1. The results must agree in every
// cycle in which pool_ctrl writes them to the accumulators. The lanes read free accumulator data,
// and the accumulator macros are the stubs beside this file.
module lane_clock_check (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         job_valid,
  input  logic [4:0]   job_bag_slot,
  input  logic [4:0]   job_row_slot,
  input  logic         job_row_last,
  input  logic [31:0]  bag_empty,
  input  logic         egress_read_request,
  input  logic [6:0]   egress_read_address,
  input  logic [63:0]  accumulator_data,
  input  logic [31:0]  row_data,
  input  logic [223:0] other_results
);

  logic         lane_clock_enable;
  logic         lane_capture;
  logic         lane_zero;
  logic [1:0]   lane_forward_result;
  logic [1:0]   lane_forward_delayed;
  logic [511:0] lane_accumulator_data;
  logic [31:0]  result [2];
  logic         started = 1'b0;

  pool_ctrl #(.LANES (8)) u_pool_ctrl (
    .clk (clk), .core_rst_n (core_rst_n),
    .job_valid (job_valid), .job_ready (), .job_bag_slot (job_bag_slot), .job_row_slot (job_row_slot),
    .job_row_last (job_row_last), .bag_empty (bag_empty),
    .empty_clear_valid (), .empty_clear_slot (), .job_done_valid (), .job_done_slot (),
    .row_release_valid (), .row_release_slot (), .rowbuf_read_enable (), .rowbuf_read_address (),
    .egress_read_request (egress_read_request), .egress_read_address (egress_read_address),
    .egress_read_grant (), .egress_read_data (),
    .lane_clock_enable (lane_clock_enable), .lane_capture (lane_capture), .lane_zero (lane_zero),
    .lane_forward_result (lane_forward_result), .lane_forward_delayed (lane_forward_delayed),
    .lane_accumulator_data (lane_accumulator_data), .lane_result ({other_results, result[0]})
  );

  pool_lane #(.LANES (8)) u_real (
    .clk (clk), .test_mode (test_mode), .clock_enable (lane_clock_enable),
    .capture (lane_capture), .accumulator_zero (lane_zero),
    .forward_result (lane_forward_result), .forward_delayed (lane_forward_delayed),
    .accumulator_data (accumulator_data), .row_data (row_data), .result (result[0])
  );

  pool_lane #(.LANES (8)) u_mutant (
    .clk (clk), .test_mode (test_mode), .clock_enable (1'b1),
    .capture (lane_capture), .accumulator_zero (lane_zero),
    .forward_result (lane_forward_result), .forward_delayed (lane_forward_delayed),
    .accumulator_data (accumulator_data), .row_data (row_data), .result (result[1])
  );

  // reset first, as the block does
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!core_rst_n);
    if (started && u_pool_ctrl.write_valid_q) assert (result[0] == result[1]);
  end

  // pipeline
  // Each stage register of the two lanes agrees while the stage holds a job, and the forwarded
  // results agree when a capture takes them.
  always_comb begin
    if (started && u_pool_ctrl.hold_valid) begin
      assert (u_real.g_pair.hold_a_q == u_mutant.g_pair.hold_a_q);
      assert (u_real.g_pair.hold_b_q == u_mutant.g_pair.hold_b_q);
    end
    if (started && u_pool_ctrl.align_valid_q) begin
      assert (u_real.operand_a_q == u_mutant.operand_a_q);
      assert (u_real.operand_b_q == u_mutant.operand_b_q);
    end
    if (started && u_pool_ctrl.add_valid_q) begin
      assert (u_real.align_sign_q == u_mutant.align_sign_q);
      assert (u_real.align_exponent_q == u_mutant.align_exponent_q);
      assert (u_real.align_significand_q == u_mutant.align_significand_q);
      assert (u_real.align_small_q == u_mutant.align_small_q);
      assert (u_real.align_subtract_q == u_mutant.align_subtract_q);
      assert (u_real.align_zero_sign_q == u_mutant.align_zero_sign_q);
      assert (u_real.align_nan_q == u_mutant.align_nan_q);
      assert (u_real.align_infinite_q == u_mutant.align_infinite_q);
      assert (u_real.align_infinite_sign_q == u_mutant.align_infinite_sign_q);
    end
    if (started && u_pool_ctrl.round_valid_q) begin
      assert (u_real.add_sign_q == u_mutant.add_sign_q);
      assert (u_real.add_exponent_q == u_mutant.add_exponent_q);
      assert (u_real.add_sum_q == u_mutant.add_sum_q);
      assert (u_real.add_leading_zeros_q == u_mutant.add_leading_zeros_q);
      assert (u_real.add_sum_zero_q == u_mutant.add_sum_zero_q);
      assert (u_real.add_shift_zero_q == u_mutant.add_shift_zero_q);
      assert (u_real.add_shift_one_q == u_mutant.add_shift_one_q);
      assert (u_real.add_shift_two_q == u_mutant.add_shift_two_q);
      assert (u_real.add_zero_sign_q == u_mutant.add_zero_sign_q);
      assert (u_real.add_nan_q == u_mutant.add_nan_q);
      assert (u_real.add_infinite_q == u_mutant.add_infinite_q);
      assert (u_real.add_infinite_sign_q == u_mutant.add_infinite_sign_q);
    end
    if (started && lane_capture && (|lane_forward_result)) assert (result[0] == result[1]);
    if (started && lane_capture && (|lane_forward_delayed)) assert (u_real.result_delayed_q == u_mutant.result_delayed_q);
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
