// Every value that pool_lane loads into its result register is a number, an infinity or
// 0x7FC00000. The lane clocks on every edge here, since a gated edge only keeps the value.
module lane_result_check (
  input  logic        clk,
  input  logic        capture,
  input  logic        accumulator_zero,
  input  logic [1:0]  forward_result,
  input  logic [1:0]  forward_delayed,
  input  logic [63:0] accumulator_data,
  input  logic [31:0] row_data
);

  logic [31:0] result;
  logic        loaded = 1'b0;

  pool_lane #(.LANES (8)) u_lane (
    .clk (clk), .test_mode (1'b1), .clock_enable (1'b1),
    .capture (capture), .accumulator_zero (accumulator_zero),
    .forward_result (forward_result), .forward_delayed (forward_delayed),
    .accumulator_data (accumulator_data), .row_data (row_data), .result (result)
  );

  always_ff @(posedge u_lane.gated_clk) loaded <= 1'b1;

  always_comb begin
    if (loaded) assert (!(&result[30:23]) || !(|result[22:0]) || result == 32'h7FC0_0000);
  end

endmodule
