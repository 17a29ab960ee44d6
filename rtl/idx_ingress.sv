// Index port skid buffer and bag slot assignment in front of the lookup pipeline.
module idx_ingress
  import layton_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  enable,

  // INDEX PORT
  input  logic                  idx_valid,
  output logic                  idx_ready,
  input  logic [63:0]           idx_data,

  // BAG SLOTS
  input  logic                  slot_free_valid,
  input  logic [SLOT_BITS-1:0]  slot_free_index,
  output logic                  bag_open_valid,
  output logic [SLOT_BITS-1:0]  bag_open_slot,
  output logic [BAG_BITS-1:0]   bag_open_id,
  output logic                  bag_index_valid,
  output logic [SLOT_BITS-1:0]  bag_index_slot,
  output logic                  bag_index_last,

  // LOOKUP STAGE L1
  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [TABLE_BITS-1:0] lookup_table,
  output logic [ROW_BITS-1:0]   lookup_row,
  output logic [SLOT_BITS-1:0]  lookup_bag_slot,

  output logic                  count_index,
  output logic                  idle
);

  localparam int WORD_BITS = 1 + TABLE_BITS + BAG_BITS + ROW_BITS;

  logic                 ready_q;
  logic                 port_bag_open_q;
  logic                 main_valid_q;
  logic [WORD_BITS-1:0] main_q;
  logic                 skid_valid_q;
  logic [WORD_BITS-1:0] skid_q;
  logic                 bag_open_q;
  logic [SLOT_BITS-1:0] bag_slot_q;
  logic                 count_q;

  logic [WORD_BITS-1:0] port_word;
  logic                 port_last;
  logic                 transfer;
  logic                 main_last;
  logic [BAG_BITS-1:0]  main_bag;
  logic                 slot_available;
  logic                 take;
  logic                 main_load;
  logic                 skid_valid_next;
  logic                 port_bag_open_next;
  logic                 ready_next;

  // PORT DECODE
  assign port_word = {idx_data[63], idx_data[51:48], idx_data[47:32], idx_data[31:0]};
  assign port_last = idx_data[63];
  assign idx_ready = ready_q & core_rst_n;
  assign transfer = idx_valid & idx_ready;

  // L1 HANDSHAKE
  assign main_last = main_q[WORD_BITS-1];
  assign main_bag = main_q[ROW_BITS +: BAG_BITS];
  assign slot_available = bag_open_q | slot_free_valid;
  assign lookup_valid = main_valid_q & slot_available;
  assign take = lookup_valid & lookup_ready;
  assign main_load = !main_valid_q | take;
  assign lookup_table = main_q[ROW_BITS+BAG_BITS +: TABLE_BITS];
  assign lookup_row = main_q[ROW_BITS-1:0];
  assign lookup_bag_slot = bag_open_q ? bag_slot_q : slot_free_index;

  // BAG SLOT UPDATES
  assign bag_open_valid = take & !bag_open_q;
  assign bag_open_slot = slot_free_index;
  assign bag_open_id = main_bag;
  assign bag_index_valid = take;
  assign bag_index_slot = lookup_bag_slot;
  assign bag_index_last = main_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bag_open_q <= 1'b0;
    end else if (take) begin
      bag_open_q <= !main_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bag_slot_q <= lookup_bag_slot;
    end
  end

  // SKID BUFFER
  assign skid_valid_next = skid_valid_q ? !main_load : (transfer & !main_load);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q | transfer;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_q <= skid_valid_q ? skid_q : port_word;
    end
  end

  // The skid register loads whenever it is free and the main register holds, so its enable never waits for idx_valid.
  always_ff @(posedge clk) begin
    if (!skid_valid_q & !main_load) begin
      skid_q <= port_word;
    end
  end

  // READY AND ENABLE
  // Clearing enable stops the port at a bag boundary, so an open bag is taken up to its last index.
  assign port_bag_open_next = transfer ? !port_last : port_bag_open_q;
  assign ready_next = !skid_valid_next & (enable | port_bag_open_next);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      port_bag_open_q <= 1'b0;
      count_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_bag_open_q <= port_bag_open_next;
      count_q <= transfer;
    end
  end

  assign count_index = count_q;
  assign idle = !main_valid_q & !skid_valid_q & !bag_open_q & !port_bag_open_q;

endmodule
