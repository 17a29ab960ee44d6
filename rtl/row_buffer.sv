// Row buffer of four register files holding 32 returned rows by beat.
module row_buffer (
  input  logic         clk,

  // RESPONSE WRITE
  input  logic         rowbuf_write_enable,
  input  logic [6:0]   rowbuf_write_address,
  input  logic [255:0] rowbuf_write_data,

  // LANE READ
  input  logic         rowbuf_read_enable,
  input  logic [6:0]   rowbuf_read_address,
  output logic [255:0] rowbuf_read_data
);

  // MEMORIES
  // Macro k holds elements 4k to 4k+3 of a beat. The read data goes unregistered to the lane
  // operand registers.
  for (genvar macro = 0; macro < 4; macro++) begin : g_row
    sram_2p_128x64 u_row (
      .clk           (clk),
      .read_enable   (rowbuf_read_enable),
      .read_address  (rowbuf_read_address),
      .read_data     (rowbuf_read_data[64*macro +: 64]),
      .write_enable  (rowbuf_write_enable),
      .write_address (rowbuf_write_address),
      .write_data    (rowbuf_write_data[64*macro +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
