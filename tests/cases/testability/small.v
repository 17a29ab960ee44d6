// Three scan flops on one chain, a clock gate on f2, an SRAM as the X source.
module small (clk, test_mode, scan_en, in_a, out_y, scan_in, scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input in_a;
 output out_y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire f0q;
 wire f1q;
 wire f2q;
 wire gclk;
 wire en;
 wire n1;
 wire n2;
 wire na;
 wire red;
 wire d0;
 wire hi;
 wire held;
 wire d2;
 wire addr;
 wire sync_q;
 wire [31:0] ram_rd;

 // Chain scan_in[0] -> f0 -> f1 -> f2 -> scan_out[0]
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(f0q));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(f0q), .QN(f1q));
 SDFHx1_ASAP7_75t_L f2 (.CLK(gclk), .D(d2), .SE(scan_en), .SI(f1q), .QN(f2q));
 BUFx2_ASAP7_75t_L u_so (.A(f2q), .Y(scan_out[0]));

 // Clock gate, test enable on test_mode
 ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(en), .SE(test_mode), .GCLK(gclk));
 INVx1_ASAP7_75t_L u_en (.A(f2q), .Y(en));

 // Observed at f1
 NAND2x1_ASAP7_75t_L u_nand (.A(in_a), .B(f0q), .Y(n1));

 // SRAM read data into f0, through an OR whose other input is always 0
 AND2x2_ASAP7_75t_L u_and_x (.A(ram_rd[0]), .B(f1q), .Y(n2));
 INVx1_ASAP7_75t_L u_red_inv (.A(in_a), .Y(na));
 AND2x2_ASAP7_75t_L u_red_and (.A(in_a), .B(na), .Y(red));
 OR2x2_ASAP7_75t_L u_red_or (.A(red), .B(n2), .Y(d0));

 // Tied input into f2
 TIEHIx1_ASAP7_75t_L u_tie (.H(hi));
 AND2x2_ASAP7_75t_L u_tie_and (.A(hi), .B(f1q), .Y(held));
 OR2x2_ASAP7_75t_L u_or (.A(in_a), .B(held), .Y(d2));

 // Output port
 NOR2x1_ASAP7_75t_L u_nor (.A(f0q), .B(f2q), .Y(out_y));

 // Only the SRAM address sees this
 XOR2x2_ASAP7_75t_L u_addr (.A(in_a), .B(f0q), .Y(addr));
 fakeram7_256x32 u_ram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in({7'b0000000, addr}),
    .wd_in(32'h00000000), .rd_out(ram_rd));

 // Unscanned flop, output unloaded
 DFFHQNx1_ASAP7_75t_L u_sync (.CLK(clk), .D(in_a), .QN(sync_q));
endmodule
