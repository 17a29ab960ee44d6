// Table and row to merge-table set by an XOR fold of every key bit.
module set_hash
  import layton_pkg::*;
(
  input  logic [TABLE_BITS-1:0] table_id,
  input  logic [ROW_BITS-1:0]   row,
  output logic [SET_BITS-1:0]   set
);

  assign set = row[6:0] ^ row[13:7] ^ row[20:14] ^ row[27:21] ^ {row[31:28], table_id[3:1]} ^ {table_id[0], 6'b0};

endmodule
