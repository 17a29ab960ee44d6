// APB slave on pclk that passes each access to the core registers over a four-phase handshake.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,        // core domain, synchronized here
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_request,
  output logic [11:0] cfg_address,
  output logic        cfg_write,
  output logic [31:0] cfg_write_data,
  input  logic        cfg_acknowledge,   // core domain, synchronized here
  input  logic [31:0] cfg_read_data,     // core domain, stable while cfg_acknowledge is high
  input  logic        cfg_error          // core domain, stable while cfg_acknowledge is high
);

  logic acknowledge_sync;
  logic core_running;
  logic access;
  logic start;
  logic refuse;
  logic complete;

  // SYNCHRONIZERS
  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (cfg_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // TRANSFER CONTROL
  // A new request waits until the acknowledge of the previous one has dropped. A core seen in
  // reset ends the access at once, also when its request is already up.
  assign access = apb_psel & apb_penable & !apb_pready;
  assign start = access & core_running & !cfg_request & !acknowledge_sync;
  assign refuse = access & !core_running;
  assign complete = access & core_running & cfg_request & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_request <= 1'b0;
    end
    else if (start) begin
      cfg_request <= 1'b1;
    end
    else if (complete || !core_running) begin
      cfg_request <= 1'b0;
    end
  end

  // HELD ACCESS
  // No reset, so that a reset of this domain never changes what the core may still be sampling.
  always_ff @(posedge pclk) begin
    if (start) begin
      cfg_address <= apb_paddr;
      cfg_write <= apb_pwrite;
      cfg_write_data <= apb_pwdata;
    end
  end

  // APB RESPONSE
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      apb_pready <= refuse | complete;
      apb_pslverr <= refuse | (complete & cfg_error);
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end
    else if (refuse) begin
      apb_prdata <= '0;
    end
    else if (complete) begin
      apb_prdata <= cfg_read_data;
    end
  end

endmodule
