// Behavioural model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        collision;

  assign old_word = mem[waddr_in];
  assign new_word = (old_word & ~wmask_in) | (wdata_in & wmask_in);

  // Read and write of one address in one cycle are undefined in the macro. The model returns
  // a corrupt word so that a design relying on either order fails. It assumes rclk and wclk
  // are the same clock, which is how the design connects them.
  assign collision = ren_in & wen_in & (raddr_in == waddr_in);

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= new_word;
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~old_word ^ new_word;
      end
      else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
