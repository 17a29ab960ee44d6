// Waiter nodes in two single-port banks with free maps, one append and one drain read a cycle.
module waiter_list
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  // APPEND AT L2
  input  logic                   append_valid,
  output logic [WAITER_BITS-1:0] append_id,
  input  logic [WAITER_BITS-1:0] append_next,
  input  logic [SLOT_BITS-1:0]   append_bag_slot,

  // DRAIN READ
  input  logic                   drain_read_valid,
  input  logic [WAITER_BITS-1:0] drain_read_id,
  output logic                   drain_read_grant,
  output logic [WAITER_BITS-1:0] drain_node_next,
  output logic [SLOT_BITS-1:0]   drain_node_bag_slot,

  // ADMISSION
  output logic                   room_one,
  output logic                   room_two
);

  localparam int BANK_WAITERS = 256;
  localparam int ADDRESS_BITS_BANK = WAITER_BITS - 1;

  logic [BANK_WAITERS-1:0]       free_q [2];
  logic [1:0]                    candidate_valid_q;
  logic [ADDRESS_BITS_BANK-1:0]  candidate_q [2];
  logic [COUNT_BITS-1:0]         free_count_q;
  logic                          room_one_q;
  logic                          room_two_q;
  logic                          read_bank_q;

  logic                          drain_bank;
  logic                          append_bank;
  logic [BANK_WAITERS-1:0]       taken [2];
  logic [BANK_WAITERS-1:0]       released [2];
  logic [BANK_WAITERS-1:0]       free_next [2];
  logic [8:0]                    pick [2];
  logic [COUNT_BITS-1:0]         free_count_next;
  logic [31:0]                   node_word;
  logic [31:0]                   read_data [2];

  // BANK CHOICE
  // The append takes the bank that the drain does not read, and the drain yields only when that bank has no free waiter.
  assign drain_bank = drain_read_id[0];

  always_comb begin
    if (drain_read_valid) begin
      append_bank = candidate_valid_q[!drain_bank] ? !drain_bank : drain_bank;
    end else begin
      append_bank = !candidate_valid_q[0];
    end
  end

  assign append_id = {candidate_q[append_bank], append_bank};
  assign drain_read_grant = drain_read_valid & !(append_valid & (append_bank == drain_bank));

  // FREE MAPS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken[b] = decode_256(candidate_q[b]) & {BANK_WAITERS{append_valid & (append_bank == 1'(b))}};
      released[b] = decode_256(drain_read_id[WAITER_BITS-1:1]) & {BANK_WAITERS{drain_read_grant & (drain_bank == 1'(b))}};
      free_next[b] = (free_q[b] & ~taken[b]) | released[b];
      pick[b] = first_one_256(free_next[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_q[0] <= '1;
      free_q[1] <= '1;
      candidate_valid_q <= '0;
    end else begin
      free_q[0] <= free_next[0];
      free_q[1] <= free_next[1];
      candidate_valid_q <= {pick[1][8], pick[0][8]};
    end
  end

  always_ff @(posedge clk) begin
    candidate_q[0] <= pick[0][7:0];
    candidate_q[1] <= pick[1][7:0];
  end

  // FREE COUNT
  always_comb begin
    free_count_next = free_count_q;
    if (append_valid & !drain_read_grant) begin
      free_count_next = free_count_q - 1'b1;
    end else if (drain_read_grant & !append_valid) begin
      free_count_next = free_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_count_q <= COUNT_BITS'(2 * BANK_WAITERS);
      room_one_q <= 1'b0;
      room_two_q <= 1'b0;
    end else begin
      free_count_q <= free_count_next;
      room_one_q <= free_count_next >= COUNT_BITS'(1);
      room_two_q <= free_count_next >= COUNT_BITS'(2);
    end
  end

  assign room_one = room_one_q;
  assign room_two = room_two_q;

  // BANKS
  assign node_word = {18'b0, append_next, append_bag_slot};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                         append_here;
    logic                         read_here;
    logic [ADDRESS_BITS_BANK-1:0] address;

    assign append_here = append_valid & (append_bank == 1'(b));
    assign read_here = drain_read_grant & (drain_bank == 1'(b));
    assign address = append_here ? candidate_q[b] : drain_read_id[WAITER_BITS-1:1];

    sram_1p_256x32 u_bank (
      .clk          (clk),
      .enable       (append_here | read_here),
      .write_enable (append_here),
      .address      (address),
      .write_data   (node_word),
      .read_data    (read_data[b])
    );
  end

  // DRAIN READ DATA
  always_ff @(posedge clk) begin
    if (drain_read_grant) begin
      read_bank_q <= drain_bank;
    end
  end

  assign drain_node_next = read_data[read_bank_q][13:5];
  assign drain_node_bag_slot = read_data[read_bank_q][4:0];

endmodule
