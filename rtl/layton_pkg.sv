// Shared widths of the Layton-EMB control path.
package layton_pkg;

  // KEYS AND TAGS
  localparam int TABLE_BITS = 4;
  localparam int ROW_BITS = 32;
  localparam int KEY_BITS = TABLE_BITS + ROW_BITS;
  localparam int SET_BITS = 7;
  localparam int TAG_BITS = SET_BITS + 1;
  localparam int BAG_BITS = 16;

  // SLOTS AND WAITERS
  localparam int SLOT_BITS = 5;
  localparam int SLOTS = 32;
  localparam int WAITER_BITS = 9;
  localparam int COUNT_BITS = 10;

  // QUEUES
  localparam int RETRY_ENTRIES = 32;
  localparam int RETRY_BITS = 5;
  localparam int REQUEST_ENTRIES = 8;
  localparam int REQUEST_BITS = 3;

  // FABRIC
  localparam int ADDRESS_BITS = 48;
  localparam int BEAT_BITS = 256;

  // DECODERS
  // One-hot decode through two predecoded halves, so every output is a single AND.
  function automatic logic [31:0] decode_32(input logic [4:0] value);
    logic [3:0] low;
    logic [7:0] high;
    logic [31:0] result;
    low = 4'b1 << value[1:0];
    high = 8'b1 << value[4:2];
    for (int i = 0; i < 32; i++) begin
      result[i] = high[i/4] & low[i%4];
    end
    return result;
  endfunction

  function automatic logic [255:0] decode_256(input logic [7:0] value);
    logic [15:0] low;
    logic [15:0] high;
    logic [255:0] result;
    low = 16'b1 << value[3:0];
    high = 16'b1 << value[7:4];
    for (int i = 0; i < 256; i++) begin
      result[i] = high[i/16] & low[i%16];
    end
    return result;
  endfunction

  // PRIORITY PICKS
  // Index of the lowest set bit in two levels of eight, zero when none is set.
  function automatic logic [4:0] first_index_32(input logic [31:0] bits);
    logic [3:0] group_any;
    logic [2:0] group_index [4];
    logic [1:0] group;
    group = '0;
    for (int g = 3; g >= 0; g--) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g+i]) begin
          group_index[g] = 3'(i);
        end
      end
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
    return {group, group_index[group]};
  endfunction

  // Lowest set bit returned as {found, index}.
  function automatic logic [5:0] first_one_32(input logic [31:0] bits);
    return {|bits, first_index_32(bits)};
  endfunction

  // Lowest set bit in two levels of sixteen, returned as {found, index}.
  function automatic logic [8:0] first_one_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_index [16];
    logic [3:0]  group;
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      group_any[g] = |bits[16*g +: 16];
      group_index[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[16*g+i]) begin
          group_index[g] = 4'(i);
        end
      end
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_index[group]};
  endfunction

endpackage
