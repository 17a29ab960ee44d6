// Finished bag reader with BF16 rounding and the pooled output port.
module pool_egress (
  input  logic         clk,
  input  logic         core_rst_n,

  // FINISHED BAGS
  input  logic         finish_valid,
  output logic         finish_ready,
  input  logic [4:0]   finish_slot,
  input  logic [15:0]  finish_bag,

  // ACCUMULATOR READ
  output logic         egress_read_request,
  output logic [6:0]   egress_read_address,
  input  logic         egress_read_grant,
  input  logic [511:0] egress_read_data,

  // POOLED OUTPUT
  output logic         pool_valid,
  input  logic         pool_ready,
  output logic [255:0] pool_data,
  output logic [15:0]  pool_bag,
  output logic         pool_last,

  // SLOT RELEASE
  output logic         bag_release_valid,
  output logic [4:0]   bag_release_slot
);

  logic         read_active_q;
  logic [4:0]   read_slot_q;
  logic [15:0]  read_bag_q;
  logic [1:0]   read_beat_q;

  logic         pending_valid_q;              // read data out of the macros this cycle
  logic [4:0]   pending_slot_q;
  logic [15:0]  pending_bag_q;
  logic         pending_last_q;

  logic         convert_valid_q;
  logic [15:0]  convert_upper_q [16];
  logic [15:0]  convert_round_q;
  logic [15:0]  convert_nan_q;
  logic [4:0]   convert_slot_q;
  logic [15:0]  convert_bag_q;
  logic         convert_last_q;

  logic         output_valid_q;
  logic [255:0] output_data_q;
  logic [15:0]  output_bag_q;
  logic         output_last_q;
  logic [4:0]   output_slot_q;

  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic [15:0]  skid_bag_q;
  logic         skid_last_q;
  logic [4:0]   skid_slot_q;

  logic         release_valid_q;
  logic [4:0]   release_slot_q;

  logic         finish_accept;
  logic [2:0]   beats_held;
  logic         read_last;
  logic [255:0] converted;
  logic         transfer;
  logic         output_free;
  logic         skid_load;

  // BAG READ
  // A read is requested only while fewer than two beats are in flight or waiting at the port,
  // so a granted beat always finds room in the output and skid registers.
  assign finish_ready = core_rst_n & ~read_active_q;
  assign finish_accept = finish_valid & finish_ready;
  assign beats_held = {2'd0, pending_valid_q} + {2'd0, convert_valid_q} + {2'd0, output_valid_q} + {2'd0, skid_valid_q};
  assign egress_read_request = read_active_q & (beats_held < 3'd2);
  assign egress_read_address = {read_slot_q, read_beat_q};
  assign read_last = (read_beat_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_active_q <= 1'b0;
      read_beat_q <= 2'd0;
    end
    else if (finish_accept) begin
      read_active_q <= 1'b1;
      read_beat_q <= 2'd0;
    end
    else if (egress_read_grant) begin
      read_active_q <= ~read_last;
      read_beat_q <= read_beat_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_accept) begin
      read_slot_q <= finish_slot;
      read_bag_q <= finish_bag;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid_q <= 1'b0;
      convert_valid_q <= 1'b0;
    end
    else begin
      pending_valid_q <= egress_read_grant;
      convert_valid_q <= pending_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q <= read_slot_q;
    pending_bag_q <= read_bag_q;
    pending_last_q <= read_last;
    convert_slot_q <= pending_slot_q;
    convert_bag_q <= pending_bag_q;
    convert_last_q <= pending_last_q;
  end

  // ROUNDING DECISION
  // Only the upper half, the round-up bit and the NaN flag of each FP32 element are registered.
  always_ff @(posedge clk) begin
    for (int element = 0; element < 16; element++) begin
      convert_upper_q[element] <= egress_read_data[32*element+16 +: 16];
      convert_round_q[element] <= egress_read_data[32*element+15] & ((|egress_read_data[32*element +: 15]) | egress_read_data[32*element+16]);
      convert_nan_q[element] <= (&egress_read_data[32*element+23 +: 8]) & (|egress_read_data[32*element +: 23]);
    end
  end

  // BF16 CONVERSION
  always_comb begin
    for (int element = 0; element < 16; element++) begin
      if (convert_nan_q[element]) begin
        converted[16*element +: 16] = 16'h7FC0;
      end
      else begin
        converted[16*element +: 16] = convert_upper_q[element] + {15'd0, convert_round_q[element]};
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  assign transfer = pool_valid & pool_ready;
  assign output_free = ~output_valid_q | transfer;
  assign skid_load = convert_valid_q & (skid_valid_q | ~output_free);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else if (output_free) begin
      output_valid_q <= skid_valid_q | convert_valid_q;
      skid_valid_q <= skid_valid_q & convert_valid_q;
    end
    else begin
      skid_valid_q <= skid_valid_q | convert_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & skid_valid_q) begin
      output_data_q <= skid_data_q;
      output_bag_q <= skid_bag_q;
      output_slot_q <= skid_slot_q;
    end
    else if (output_free & convert_valid_q) begin
      output_data_q <= converted;
      output_bag_q <= convert_bag_q;
      output_slot_q <= convert_slot_q;
    end
  end

  // pool_last is a control output, so it is reset like pool_valid.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_last_q <= 1'b0;
    end
    else if (output_free & skid_valid_q) begin
      output_last_q <= skid_last_q;
    end
    else if (output_free & convert_valid_q) begin
      output_last_q <= convert_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= converted;
      skid_bag_q <= convert_bag_q;
      skid_last_q <= convert_last_q;
      skid_slot_q <= convert_slot_q;
    end
  end

  assign pool_valid = output_valid_q & core_rst_n;
  assign pool_data = output_data_q;
  assign pool_bag = output_bag_q;
  assign pool_last = output_last_q;

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_valid_q <= 1'b0;
    end
    else begin
      release_valid_q <= transfer & output_last_q;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= output_slot_q;
  end

  assign bag_release_valid = release_valid_q;
  assign bag_release_slot = release_slot_q;

endmodule
