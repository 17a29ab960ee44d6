// Request queue, table base lookup, address add and the fabric request register.
module req_issue
  import layton_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       test_mode,

  // PUSH AT L2
  input  logic                       request_push,
  input  logic [TABLE_BITS-1:0]      request_table,
  input  logic [ROW_BITS-1:0]        request_row,
  input  logic [TAG_BITS-1:0]        request_tag,
  output logic                       room_one,
  output logic                       room_two,

  // CONFIGURATION
  input  logic [16*ADDRESS_BITS-1:0] table_base,

  // FABRIC REQUEST PORT
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [ADDRESS_BITS-1:0]    req_addr,
  output logic [TAG_BITS-1:0]        req_tag,

  output logic                       count_read,
  output logic                       idle
);

  localparam int ENTRY_BITS = TABLE_BITS + ROW_BITS + TAG_BITS;
  localparam int BASE_BITS = ADDRESS_BITS - 7;

  logic [ENTRY_BITS-1:0]   entry_q [REQUEST_ENTRIES];
  logic [REQUEST_BITS-1:0] write_q;
  logic [REQUEST_BITS-1:0] read_q;
  logic [REQUEST_BITS:0]   count_q;
  logic                    room_one_q;
  logic                    room_two_q;
  logic                    stage_valid_q;
  logic [BASE_BITS-1:0]    stage_base_q;
  logic [ROW_BITS-1:0]     stage_row_q;
  logic [TAG_BITS-1:0]     stage_tag_q;
  logic                    out_valid_q;
  logic [BASE_BITS-1:0]    out_address_q;
  logic [TAG_BITS-1:0]     out_tag_q;
  logic                    skid_valid_q;
  logic [BASE_BITS-1:0]    skid_address_q;
  logic [TAG_BITS-1:0]     skid_tag_q;
  logic                    count_read_q;

  logic                    pop;
  logic [REQUEST_BITS:0]   count_kept;
  logic [REQUEST_BITS:0]   count_next;
  logic                    room_one_next;
  logic                    room_two_next;
  logic [TABLE_BITS-1:0]   head_table;
  logic [ROW_BITS-1:0]     head_row;
  logic [TAG_BITS-1:0]     head_tag;
  logic [BASE_BITS-1:0]    head_base;
  logic                    stage_move;
  logic                    stage_load;
  logic [BASE_BITS-1:0]    sum;
  logic                    transfer;
  logic                    out_load;

  // QUEUE ENTRIES
  for (genvar e = 0; e < REQUEST_ENTRIES; e++) begin : g_entry
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((request_push & (write_q == REQUEST_BITS'(e))) | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= {request_table, request_row, request_tag};
    end

    assign entry_q[e] = value_q;
  end

  // QUEUE POINTERS
  assign pop = stage_load & (count_q != '0);

  // The push is decided late in L2, so the room flags are prepared for both cases and selected by it.
  assign count_kept = pop ? count_q - 1'b1 : count_q;
  assign count_next = request_push ? count_kept + 1'b1 : count_kept;
  assign room_one_next = request_push ? (count_kept <= (REQUEST_BITS+1)'(REQUEST_ENTRIES - 2)) : (count_kept <= (REQUEST_BITS+1)'(REQUEST_ENTRIES - 1));
  assign room_two_next = request_push ? (count_kept <= (REQUEST_BITS+1)'(REQUEST_ENTRIES - 3)) : (count_kept <= (REQUEST_BITS+1)'(REQUEST_ENTRIES - 2));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      room_one_q <= 1'b0;
      room_two_q <= 1'b0;
    end else begin
      if (request_push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_next;
      room_one_q <= room_one_next;
      room_two_q <= room_two_next;
    end
  end

  assign room_one = room_one_q;
  assign room_two = room_two_q;

  // BASE LOOKUP
  assign {head_table, head_row, head_tag} = entry_q[read_q];
  assign head_base = table_base[ADDRESS_BITS*head_table+7 +: BASE_BITS];
  assign stage_move = stage_valid_q & !skid_valid_q;
  assign stage_load = !stage_valid_q | stage_move;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= count_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_base_q <= head_base;
      stage_row_q <= head_row;
      stage_tag_q <= head_tag;
    end
  end

  // ADDRESS ADD
  // Bases are 128-byte aligned, so only bits 47:7 are added.
  assign sum = stage_base_q + BASE_BITS'(stage_row_q);

  // OUTPUT REGISTER AND SKID
  assign req_valid = out_valid_q & core_rst_n;
  assign transfer = req_valid & req_ready;
  assign out_load = !out_valid_q | transfer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      count_read_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q | stage_move;
        skid_valid_q <= 1'b0;
      end else if (stage_move) begin
        skid_valid_q <= 1'b1;
      end
      count_read_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_address_q <= skid_valid_q ? skid_address_q : sum;
      out_tag_q <= skid_valid_q ? skid_tag_q : stage_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_address_q <= sum;
      skid_tag_q <= stage_tag_q;
    end
  end

  assign req_addr = {out_address_q, 7'b0};
  assign req_tag = out_tag_q;
  assign count_read = count_read_q;
  assign idle = (count_q == '0) & !stage_valid_q & !out_valid_q & !skid_valid_q;

endmodule
