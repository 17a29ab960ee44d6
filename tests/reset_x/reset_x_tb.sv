`timescale 1ps/1ps
// Four-state check that no control output is unknown once reset has acted.
module reset_x_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  logic         idx_valid = 1'b0;
  wire          idx_ready;
  logic [63:0]  idx_data = '0;
  wire          pool_valid;
  logic         pool_ready = 1'b1;
  wire  [255:0] pool_data;
  wire  [15:0]  pool_bag;
  wire          pool_last;
  wire          req_valid;
  logic         req_ready = 1'b1;
  wire  [47:0]  req_addr;
  wire  [7:0]   req_tag;
  logic         rsp_valid = 1'b0;
  wire          rsp_ready;
  logic [255:0] rsp_data = '0;
  logic [7:0]   rsp_tag = '0;
  logic         rsp_last = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  layton_emb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .idx_valid   (idx_valid),
    .idx_ready   (idx_ready),
    .idx_data    (idx_data),
    .pool_valid  (pool_valid),
    .pool_ready  (pool_ready),
    .pool_data   (pool_data),
    .pool_bag    (pool_bag),
    .pool_last   (pool_last),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_tag     (rsp_tag),
    .rsp_last    (rsp_last),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCKS
  // 888 ps and 10.13 ns, so that the two clocks drift against each other
  always #444 clk = ~clk;
  always #5065 pclk = ~pclk;

  // CHECKS
  logic checking = 1'b0;
  int   failures = 0;

  // An XOR reduction is unknown when any bit is X or Z.
  task automatic check_core();
    if ((^{idx_ready, rsp_ready, req_valid, pool_valid, pool_last}) === 1'bx) begin
      failures++;
      if (failures <= 10) begin
        $display("RESET_X unknown at %0t ps: idx_ready=%b rsp_ready=%b req_valid=%b pool_valid=%b pool_last=%b",
                 $time, idx_ready, rsp_ready, req_valid, pool_valid, pool_last);
      end
    end
  endtask

  task automatic check_apb();
    if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
      failures++;
      if (failures <= 10) begin
        $display("RESET_X unknown at %0t ps: apb_pready=%b apb_pslverr=%b", $time, apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_core();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_apb();
    end
  end

  // SEQUENCE
  // Both resets are held for 100 core cycles, longer than either minimum, and the check starts
  // once both synchronizers and one more edge of each clock have seen them.
  initial begin
    int waits;

    repeat (70) @(posedge clk);
    checking = 1'b1;
    repeat (30) @(posedge clk);
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);

    // one register read after reset
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h004;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("RESET_X no APB response after reset");
    end
    repeat (100) @(posedge clk);

    if (failures == 0) begin
      $display("RESET_X PASS");
    end
    else begin
      $display("RESET_X FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("RESET_X FAIL time-out");
    $finish;
  end

endmodule
