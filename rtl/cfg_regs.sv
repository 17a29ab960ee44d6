// Control, status, table base and event counter registers in the core clock domain.
module cfg_regs (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            cfg_request,       // pclk domain, synchronized here
  input  logic [11:0]     cfg_address,       // pclk domain, stable while cfg_request is high
  input  logic            cfg_write,
  input  logic [31:0]     cfg_write_data,
  output logic            cfg_acknowledge,
  output logic [31:0]     cfg_read_data,
  output logic            cfg_error,
  input  logic            core_idle,
  input  logic            count_index,
  input  logic            count_read,
  input  logic            count_merge,
  input  logic            count_row,
  input  logic            count_bag,
  input  logic            count_retry,
  input  logic            count_drop,
  input  logic            count_protocol_error,
  output logic            enable,
  output logic [16*48-1:0] table_base
);

  logic        request_sync;
  logic        request_armed;
  logic        take;
  logic        control_hit;
  logic        status_hit;
  logic        base_hit;
  logic        base_high_hit;
  logic [3:0]  base_table;
  logic        counter_hit;
  logic [2:0]  counter_select;
  logic        base_write_allowed;
  logic        access_error;
  logic        control_write;
  logic        base_write;
  logic [31:0] read_value;
  logic [24:0] base_low [16];            // base bits 31:7
  logic [15:0] base_high [16];           // base bits 47:32
  logic [31:0] counter [8];
  logic [7:0]  count_pulse;

  // REQUEST SYNCHRONIZER
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (cfg_request),
    .data_out (request_sync)
  );

  // HANDSHAKE
  // After a core reset a request is taken only once the request line has been seen low. A
  // request raised before the reset was seen by the APB side is ended there with an error,
  // so it must not be carried out here afterwards.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_armed <= 1'b0;
    end
    else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign take = request_sync & request_armed & !cfg_acknowledge & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_acknowledge <= 1'b0;
    end
    else if (take) begin
      cfg_acknowledge <= 1'b1;
    end
    else if (!request_sync) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  // ADDRESS DECODE
  assign control_hit = cfg_address == 12'h000;
  assign status_hit = cfg_address == 12'h004;
  assign base_hit = (cfg_address[11:7] == 5'b0001_0) && (cfg_address[1:0] == 2'b00);
  assign base_high_hit = cfg_address[2];
  assign base_table = cfg_address[6:3];
  assign counter_hit = (cfg_address[11:5] == 7'b0010_000) && (cfg_address[1:0] == 2'b00);
  assign counter_select = cfg_address[4:2];

  assign base_write_allowed = !enable & core_idle;
  assign access_error = !(control_hit | status_hit | base_hit | counter_hit)
                      | (cfg_write & (status_hit | counter_hit))
                      | (cfg_write & base_hit & !base_write_allowed);
  assign control_write = take & cfg_write & control_hit;
  assign base_write = take & cfg_write & base_hit & base_write_allowed;

  // READ MUX
  always_comb begin
    read_value = '0;
    if (control_hit) begin
      read_value[0] = enable;
    end
    if (status_hit) begin
      read_value[1:0] = {enable, core_idle};
    end
    if (base_hit && !base_high_hit) begin
      read_value[31:7] = base_low[base_table];
    end
    if (base_hit && base_high_hit) begin
      read_value[15:0] = base_high[base_table];
    end
    if (counter_hit) begin
      read_value = counter[counter_select];
    end
  end

  // HELD RESPONSE
  // No reset, so that a core reset never changes data that the APB side may still be sampling.
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_read_data <= (cfg_write | access_error) ? 32'h0 : read_value;
      cfg_error <= access_error;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
    end
    else if (control_write) begin
      enable <= cfg_write_data[0];
    end
  end

  // TABLE BASES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int t = 0; t < 16; t++) begin
        base_low[t] <= '0;
        base_high[t] <= '0;
      end
    end
    else if (base_write && !base_high_hit) begin
      base_low[base_table] <= cfg_write_data[31:7];
    end
    else if (base_write && base_high_hit) begin
      base_high[base_table] <= cfg_write_data[15:0];
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      table_base[48*t +: 48] = {base_high[t], base_low[t], 7'b0};
    end
  end

  // EVENT COUNTERS
  assign count_pulse = {count_protocol_error, count_drop, count_retry, count_bag,
                        count_row, count_merge, count_read, count_index};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 8; c++) begin
        counter[c] <= '0;
      end
    end
    else begin
      for (int c = 0; c < 8; c++) begin
        if (count_pulse[c]) begin
          counter[c] <= counter[c] + 32'd1;
        end
      end
    end
  end

endmodule
