// Response port skid buffer, row slot allocation, entry close and free, and the ready queue.
module rsp_ingress
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,

  // FABRIC RESPONSE PORT
  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  input  logic [BEAT_BITS-1:0]   rsp_data,
  input  logic [TAG_BITS-1:0]    rsp_tag,
  input  logic                   rsp_last,

  // MERGE TABLE
  output logic [TAG_BITS-1:0]    tag_query,
  input  logic                   tag_pending,
  output logic                   close_valid,
  output logic [TAG_BITS-1:0]    close_tag,
  output logic                   copy_read_valid,
  output logic [TAG_BITS-1:0]    copy_read_tag,
  input  logic [WAITER_BITS-1:0] copy_head,
  input  logic [COUNT_BITS-1:0]  copy_count,
  output logic                   free_valid,
  output logic [TAG_BITS-1:0]    free_tag,

  // ROW BUFFER
  output logic                   rowbuf_write_enable,
  output logic [6:0]             rowbuf_write_address,
  output logic [BEAT_BITS-1:0]   rowbuf_write_data,
  input  logic                   row_release_valid,
  input  logic [SLOT_BITS-1:0]   row_release_slot,

  // READY QUEUE
  output logic                   ready_valid,
  output logic [SLOT_BITS-1:0]   ready_row_slot,
  output logic [WAITER_BITS-1:0] ready_head,
  output logic [COUNT_BITS-1:0]  ready_count,
  input  logic                   ready_pop,

  output logic                   count_drop,
  output logic                   count_protocol_error,
  output logic                   idle
);

  localparam int BEAT_WORD_BITS = BEAT_BITS + TAG_BITS + 1;
  localparam int READY_BITS = SLOT_BITS + WAITER_BITS + COUNT_BITS;

  logic                      ready_q;
  logic                      main_valid_q;
  logic [BEAT_WORD_BITS-1:0] main_q;
  logic                      skid_valid_q;
  logic [BEAT_WORD_BITS-1:0] skid_q;
  logic [1:0]                beat_q;
  logic [TAG_BITS-1:0]       row_tag_q;
  logic                      row_pending_q;
  logic [SLOT_BITS-1:0]      row_slot_q;
  logic                      row_error_q;
  logic [SLOTS-1:0]          slot_in_use_q;
  logic                      slot_free_valid_q;
  logic [SLOT_BITS-1:0]      slot_free_index_q;
  logic                      close_valid_q;
  logic [TAG_BITS-1:0]       close_tag_q;
  logic                      finish_q;
  logic [SLOT_BITS-1:0]      finish_slot_q;
  logic [TAG_BITS-1:0]       finish_tag_q;
  logic [READY_BITS-1:0]     ready_entry_q [SLOTS];
  logic [SLOT_BITS-1:0]      ready_write_q;
  logic [SLOT_BITS-1:0]      ready_read_q;
  logic [SLOT_BITS:0]        ready_count_q;
  logic                      count_drop_q;
  logic                      count_error_q;

  logic                      transfer;
  logic                      consume;
  logic                      main_load;
  logic                      skid_valid_next;
  logic [BEAT_BITS-1:0]      main_data;
  logic [TAG_BITS-1:0]       main_tag;
  logic                      main_last;
  logic                      first_beat;
  logic                      final_beat;
  logic                      pending;
  logic [SLOT_BITS-1:0]      slot;
  logic                      beat_error;
  logic                      allocate;
  logic [SLOTS-1:0]          slot_next;
  logic [5:0]                slot_pick;
  logic                      ready_push;

  // SKID BUFFER
  assign rsp_ready = ready_q & core_rst_n;
  assign transfer = rsp_valid & rsp_ready;
  assign main_load = !main_valid_q | consume;
  assign skid_valid_next = skid_valid_q ? !main_load : (transfer & !main_load);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      if (main_load) begin
        main_valid_q <= skid_valid_q | transfer;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_q <= skid_valid_q ? skid_q : {rsp_data, rsp_tag, rsp_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q & !main_load) begin
      skid_q <= {rsp_data, rsp_tag, rsp_last};
    end
  end

  // BEAT DECODE
  // Beat 0 waits for a free row slot even when its row will be dropped.
  assign {main_data, main_tag, main_last} = main_q;
  assign first_beat = beat_q == 2'd0;
  assign final_beat = beat_q == 2'd3;
  assign consume = main_valid_q & (!first_beat | slot_free_valid_q);
  assign tag_query = main_tag;
  assign pending = first_beat ? tag_pending : row_pending_q;
  assign slot = first_beat ? slot_free_index_q : row_slot_q;
  assign allocate = consume & first_beat & tag_pending;
  assign beat_error = (main_last != final_beat) | (!first_beat & (main_tag != row_tag_q));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_q <= '0;
    end else if (consume) begin
      beat_q <= beat_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume & first_beat) begin
      row_tag_q <= main_tag;
      row_pending_q <= tag_pending;
      row_slot_q <= slot_free_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      row_error_q <= (row_error_q & !first_beat) | beat_error;
    end
  end

  // ROW BUFFER WRITE
  assign rowbuf_write_enable = consume & pending;
  assign rowbuf_write_address = {slot, beat_q};
  assign rowbuf_write_data = main_data;

  // ROW SLOTS
  assign slot_next = (slot_in_use_q & ~(decode_32(row_release_slot) & {SLOTS{row_release_valid}})) | (decode_32(slot_free_index_q) & {SLOTS{allocate}});

  assign slot_pick = first_one_32(~slot_next);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_in_use_q <= '0;
      slot_free_valid_q <= 1'b0;
    end else begin
      slot_in_use_q <= slot_next;
      slot_free_valid_q <= slot_pick[5];
    end
  end

  always_ff @(posedge clk) begin
    slot_free_index_q <= slot_pick[4:0];
  end

  // CLOSE AND FREE
  // The free follows the drain-copy read by one cycle, so a new allocation of the way never writes the address being read.
  assign copy_read_valid = consume & final_beat & row_pending_q;
  assign copy_read_tag = row_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      close_valid_q <= 1'b0;
      finish_q <= 1'b0;
      count_drop_q <= 1'b0;
      count_error_q <= 1'b0;
    end else begin
      close_valid_q <= allocate;
      finish_q <= copy_read_valid;
      count_drop_q <= consume & first_beat & !tag_pending;
      count_error_q <= consume & final_beat & (row_error_q | beat_error);
    end
  end

  always_ff @(posedge clk) begin
    close_tag_q <= main_tag;
    if (copy_read_valid) begin
      finish_slot_q <= row_slot_q;
      finish_tag_q <= row_tag_q;
    end
  end

  assign close_valid = close_valid_q;
  assign close_tag = close_tag_q;
  assign free_valid = finish_q;
  assign free_tag = finish_tag_q;
  assign count_drop = count_drop_q;
  assign count_protocol_error = count_error_q;

  // READY QUEUE
  // One entry per row slot, so the queue never overflows.
  assign ready_push = finish_q;

  for (genvar e = 0; e < SLOTS; e++) begin : g_ready
    logic                  gated_clk;
    logic [READY_BITS-1:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((ready_push & (ready_write_q == SLOT_BITS'(e))) | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= {finish_slot_q, copy_head, copy_count};
    end

    assign ready_entry_q[e] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_write_q <= '0;
      ready_read_q <= '0;
      ready_count_q <= '0;
    end else begin
      if (ready_push) begin
        ready_write_q <= ready_write_q + 1'b1;
      end
      if (ready_pop) begin
        ready_read_q <= ready_read_q + 1'b1;
      end
      if (ready_push & !ready_pop) begin
        ready_count_q <= ready_count_q + 1'b1;
      end else if (ready_pop & !ready_push) begin
        ready_count_q <= ready_count_q - 1'b1;
      end
    end
  end

  assign ready_valid = ready_count_q != '0;
  assign {ready_row_slot, ready_head, ready_count} = ready_entry_q[ready_read_q];
  assign idle = !main_valid_q & !skid_valid_q & first_beat & !finish_q & (ready_count_q == '0);

endmodule
