// Reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Scan shift and capture take the pin directly so that reset is controllable from the tester
  assign reset_n_sync = test_mode ? rst_pin_n : stage2;

endmodule
