// pool_egress against a copy whose NaN flag is stuck at 0 in every element, fed accumulator words
// of the forms that pool_lane writes.
module egress_nan_check (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         finish_valid,
  input  logic [4:0]   finish_slot,
  input  logic [15:0]  finish_bag,
  input  logic         egress_read_grant,
  input  logic [511:0] egress_read_data,
  input  logic         pool_ready
);

  logic         finish_ready [2];
  logic         read_request [2];
  logic [6:0]   read_address [2];
  logic         pool_valid [2];
  logic [255:0] pool_data [2];
  logic [15:0]  pool_bag [2];
  logic         pool_last [2];
  logic         release_valid [2];
  logic [4:0]   release_slot [2];

  pool_egress u_real (
    .clk (clk), .core_rst_n (core_rst_n),
    .finish_valid (finish_valid), .finish_ready (finish_ready[0]), .finish_slot (finish_slot), .finish_bag (finish_bag),
    .egress_read_request (read_request[0]), .egress_read_address (read_address[0]),
    .egress_read_grant (egress_read_grant), .egress_read_data (egress_read_data),
    .pool_valid (pool_valid[0]), .pool_ready (pool_ready), .pool_data (pool_data[0]), .pool_bag (pool_bag[0]),
    .pool_last (pool_last[0]), .bag_release_valid (release_valid[0]), .bag_release_slot (release_slot[0])
  );

  pool_egress_mutant u_mutant (
    .clk (clk), .core_rst_n (core_rst_n),
    .finish_valid (finish_valid), .finish_ready (finish_ready[1]), .finish_slot (finish_slot), .finish_bag (finish_bag),
    .egress_read_request (read_request[1]), .egress_read_address (read_address[1]),
    .egress_read_grant (egress_read_grant), .egress_read_data (egress_read_data),
    .pool_valid (pool_valid[1]), .pool_ready (pool_ready), .pool_data (pool_data[1]), .pool_bag (pool_bag[1]),
    .pool_last (pool_last[1]), .bag_release_valid (release_valid[1]), .bag_release_slot (release_slot[1])
  );

  // accumulator words
  // A lane result with an all-ones exponent is an infinity or 0x7FC00000.
  always_comb begin
    for (int element = 0; element < 16; element++) begin
      assume (!(&egress_read_data[32*element+23 +: 8]) || !(|egress_read_data[32*element +: 23])
              || egress_read_data[32*element +: 32] == 32'h7FC0_0000);
    end
  end

  always_comb begin
    assert (finish_ready[0] == finish_ready[1]);
    assert (read_request[0] == read_request[1]);
    assert (read_address[0] == read_address[1]);
    assert (pool_valid[0] == pool_valid[1]);
    assert (pool_data[0] == pool_data[1]);
    assert (pool_bag[0] == pool_bag[1]);
    assert (pool_last[0] == pool_last[1]);
    assert (release_valid[0] == release_valid[1]);
    assert (release_slot[0] == release_slot[1]);
  end

endmodule
