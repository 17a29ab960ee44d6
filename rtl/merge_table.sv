// Two-way merge table with its lookup pipeline, entry flags and retry queue.
module merge_table
  import layton_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,

  // LOOKUP STAGE L1
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  logic [TABLE_BITS-1:0]  lookup_table,
  input  logic [ROW_BITS-1:0]    lookup_row,
  input  logic [SET_BITS-1:0]    lookup_set,
  input  logic [SLOT_BITS-1:0]   lookup_bag_slot,

  // ADMISSION
  input  logic                   waiter_room_one,
  input  logic                   waiter_room_two,
  input  logic                   request_room_one,
  input  logic                   request_room_two,

  // WAITER APPEND
  output logic                   append_valid,
  input  logic [WAITER_BITS-1:0] append_id,
  output logic [WAITER_BITS-1:0] append_next,
  output logic [SLOT_BITS-1:0]   append_bag_slot,

  // REQUEST PUSH
  output logic                   request_push,
  output logic [TABLE_BITS-1:0]  request_table,
  output logic [ROW_BITS-1:0]    request_row,
  output logic [TAG_BITS-1:0]    request_tag,

  // RESPONSE SIDE
  input  logic [TAG_BITS-1:0]    tag_query,
  output logic                   tag_pending,
  input  logic                   close_valid,
  input  logic [TAG_BITS-1:0]    close_tag,
  input  logic                   copy_read_valid,
  input  logic [TAG_BITS-1:0]    copy_read_tag,
  output logic [WAITER_BITS-1:0] copy_head,
  output logic [COUNT_BITS-1:0]  copy_count,
  input  logic                   free_valid,
  input  logic [TAG_BITS-1:0]    free_tag,

  output logic                   count_merge,
  output logic                   count_retry,
  output logic                   idle
);

  localparam int ENTRIES = 2 ** TAG_BITS;

  typedef enum logic [1:0] {
    RETRY_FREE,
    RETRY_WAITING,
    RETRY_READY,
    RETRY_IN_FLIGHT
  } retry_state_t;

  // ENTRY FLAGS
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       closed_q;

  // RETRY QUEUE
  retry_state_t             retry_state_q [RETRY_ENTRIES];
  logic [KEY_BITS-1:0]      retry_key_q [RETRY_ENTRIES];
  logic [SET_BITS-1:0]      retry_set_q [RETRY_ENTRIES];
  logic [WAITER_BITS-1:0]   retry_head_q [RETRY_ENTRIES];
  logic [COUNT_BITS-1:0]    retry_count_q [RETRY_ENTRIES];
  logic [RETRY_BITS:0]      retry_free_q;
  logic                     retry_room_one_q;
  logic                     retry_room_two_q;
  logic [RETRY_BITS-1:0]    park_index_q;              // free entry for the next park
  logic                     reentry_valid_q;           // lowest ready entry
  logic [RETRY_BITS-1:0]    reentry_index_q;

  // STAGE L2
  logic                     l2_valid_q;
  logic                     l2_reentry_q;
  logic [RETRY_BITS-1:0]    l2_entry_q;
  logic [KEY_BITS-1:0]      l2_key_q;
  logic [SET_BITS-1:0]      l2_set_q;
  logic [SLOT_BITS-1:0]     l2_bag_slot_q;
  logic [RETRY_ENTRIES-1:0] l2_search_q;
  logic                     l2_key_same_q;
  logic                     l2_forward_q;

  // LAST L2 OUTCOME
  logic                     written_q;
  logic                     written_way_q;
  logic [WAITER_BITS-1:0]   written_head_q;
  logic [COUNT_BITS-1:0]    written_count_q;
  logic                     parked_q;
  logic [RETRY_BITS-1:0]    parked_index_q;

  logic                     copy_way_q;
  logic                     count_merge_q;
  logic                     count_retry_q;

  // ADMISSION AND L1
  logic                     l2_new;
  logic                     waiter_ok;
  logic                     request_ok;
  logic                     retry_ok;
  logic                     reentry_go;
  logic                     new_go;
  logic [KEY_BITS-1:0]      new_key;
  logic [RETRY_ENTRIES-1:0] search;

  // L2 LOOKUP
  logic [63:0]              lookup_word [2];
  logic [63:0]              drain_word [2];
  logic [1:0]               forward;
  logic [1:0]               key_match;
  logic [WAITER_BITS-1:0]   way_head [2];
  logic [COUNT_BITS-1:0]    way_count [2];
  logic [COUNT_BITS-1:0]    way_count_plus [2];
  logic [TAG_BITS-1:0]      way_tag [2];
  logic [1:0]               way_open;
  logic [1:0]               way_empty;
  logic [1:0]               way_hit;
  logic [RETRY_ENTRIES-1:0] retry_live;
  logic [RETRY_ENTRIES-1:0] retry_match;
  logic                     hit;
  logic                     joined;
  logic                     take_way;
  logic                     take_way_select;
  logic                     park;
  logic                     reentry_done;
  logic [WAITER_BITS-1:0]   reentry_head;
  logic [COUNT_BITS-1:0]    reentry_count;
  logic [WAITER_BITS-1:0]   join_head;
  logic [COUNT_BITS-1:0]    join_count;
  logic [WAITER_BITS-1:0]   new_head;
  logic [COUNT_BITS-1:0]    allocate_count;
  logic [COUNT_BITS-1:0]    new_count [2];
  logic [1:0]               way_write;

  // FLAG UPDATES
  logic [ENTRIES-1:0]       allocate_hit;
  logic [ENTRIES-1:0]       close_hit;
  logic [ENTRIES-1:0]       free_hit;

  // RETRY UPDATES
  logic [RETRY_ENTRIES-1:0] park_hit;
  logic [RETRY_ENTRIES-1:0] append_hit;
  logic [RETRY_ENTRIES-1:0] select_hit;
  logic [RETRY_ENTRIES-1:0] l2_entry_hit;
  logic [RETRY_ENTRIES-1:0] wake;
  retry_state_t             retry_state_next [RETRY_ENTRIES];
  logic [RETRY_ENTRIES-1:0] retry_free_now;
  logic [RETRY_ENTRIES-1:0] ready_early;
  logic [RETRY_BITS-1:0]    free_pick_kept;
  logic [RETRY_BITS-1:0]    free_pick_parked;
  logic [RETRY_BITS-1:0]    free_pick_released;
  logic [5:0]               ready_pick;

  // ADMISSION
  // Resources are counted from flops, with the index now in L2 held as a reservation, so L2 never stalls.
  assign l2_new = l2_valid_q & !l2_reentry_q;
  assign waiter_ok = l2_new ? waiter_room_two : waiter_room_one;
  assign request_ok = l2_valid_q ? request_room_two : request_room_one;
  assign retry_ok = l2_new ? retry_room_two_q : retry_room_one_q;
  assign reentry_go = reentry_valid_q & request_ok;
  assign lookup_ready = !reentry_valid_q & waiter_ok & request_ok & retry_ok;
  assign new_go = lookup_valid & lookup_ready;
  assign new_key = {lookup_table, lookup_row};

  // RETRY SEARCH AND FORWARD SELECT
  // The search runs at L1 on the retry flops, and L2 masks it with the entries still live. An entry
  // parked by the index now in L2 is caught by the key compare against that index.
  always_comb begin
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      search[e] = (retry_state_q[e] != RETRY_FREE) & (retry_key_q[e] == new_key);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l2_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= reentry_go | new_go;
    end
  end

  always_ff @(posedge clk) begin
    l2_reentry_q <= reentry_go;
    l2_entry_q <= reentry_index_q;
    l2_key_q <= reentry_go ? retry_key_q[reentry_index_q] : new_key;
    l2_set_q <= reentry_go ? retry_set_q[reentry_index_q] : lookup_set;
    l2_bag_slot_q <= lookup_bag_slot;
    l2_search_q <= search;
    l2_key_same_q <= new_key == l2_key_q;
    l2_forward_q <= l2_valid_q & (lookup_set == l2_set_q);
  end

  // LOOKUP COPY
  for (genvar w = 0; w < 2; w++) begin : g_lookup
    sram_2p_128x64 u_lookup (
      .clk           (clk),
      .read_enable   (new_go),
      .read_address  (lookup_set),
      .read_data     (lookup_word[w]),
      .write_enable  (way_write[w]),
      .write_address (l2_set_q),
      .write_data    ({new_count[w], new_head, 9'b0, l2_key_q}),
      .write_mask    ({64{1'b1}})
    );
  end

  // L2 WAY COMPARE
  // The L2 write of the previous cycle collided with this index's read, so that way's word is
  // taken from the last outcome instead. Older writes are already in the macro.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      forward[w] = l2_forward_q & written_q & (written_way_q == 1'(w));
      key_match[w] = forward[w] ? l2_key_same_q : (lookup_word[w][KEY_BITS-1:0] == l2_key_q);
      way_head[w] = forward[w] ? written_head_q : lookup_word[w][53:45];
      way_count[w] = forward[w] ? written_count_q : lookup_word[w][63:54];
      way_count_plus[w] = way_count[w] + 1'b1;
      way_tag[w] = {l2_set_q, 1'(w)};
      way_open[w] = valid_q[way_tag[w]] & !closed_q[way_tag[w]] & !(close_valid & (close_tag == way_tag[w]));
      way_empty[w] = !valid_q[way_tag[w]] | (free_valid & (free_tag == way_tag[w]));
      way_hit[w] = l2_new & way_open[w] & key_match[w];
    end
  end

  // L2 DECISION
  // Candidate results are formed in parallel and the way hit selects among them last.
  always_comb begin
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      retry_live[e] = retry_state_q[e] != RETRY_FREE;
    end
  end

  assign retry_match = (l2_search_q & retry_live) | (decode_32(parked_index_q) & {RETRY_ENTRIES{parked_q & l2_key_same_q}});
  assign hit = |way_hit;
  assign joined = l2_new & |retry_match;
  assign take_way = l2_valid_q & !hit & !joined & |way_empty;
  assign take_way_select = !way_empty[0];
  assign park = l2_new & !hit & !joined & !(|way_empty);
  assign reentry_done = l2_reentry_q & |way_empty;

  // The re-entry reads its own entry by index. A join reads through the match vector, which has at
  // most one bit set, so no encoder sits in front of the select.
  assign reentry_head = retry_head_q[l2_entry_q];
  assign reentry_count = retry_count_q[l2_entry_q];

  always_comb begin
    join_head = '0;
    join_count = '0;
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      join_head = join_head | (retry_head_q[e] & {WAITER_BITS{retry_match[e]}});
      join_count = join_count | (retry_count_q[e] & {COUNT_BITS{retry_match[e]}});
    end
  end

  assign new_head = l2_reentry_q ? reentry_head : append_id;
  assign allocate_count = l2_reentry_q ? reentry_count : COUNT_BITS'(1);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      new_count[w] = way_hit[w] ? way_count_plus[w] : allocate_count;
      way_write[w] = way_hit[w] | (take_way & (take_way_select == 1'(w)));
    end
  end

  // WAITER AND REQUEST
  assign append_valid = l2_new;
  assign append_bag_slot = l2_bag_slot_q;
  assign append_next = way_hit[0] ? way_head[0] : (way_hit[1] ? way_head[1] : join_head);

  assign request_push = take_way;
  assign request_table = l2_key_q[KEY_BITS-1:ROW_BITS];
  assign request_row = l2_key_q[ROW_BITS-1:0];
  assign request_tag = {l2_set_q, take_way_select};

  // LAST OUTCOME
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      written_q <= 1'b0;
      parked_q <= 1'b0;
    end else begin
      written_q <= |way_write;
      parked_q <= park;
    end
  end

  always_ff @(posedge clk) begin
    written_way_q <= way_write[1];
    written_head_q <= new_head;
    written_count_q <= way_write[1] ? new_count[1] : new_count[0];
    parked_index_q <= park_index_q;
  end

  // ENTRY FLAGS
  // An allocation in the cycle of a free of the same way wins, since L2 saw the free forwarded.
  assign allocate_hit = decode_256({l2_set_q, take_way_select}) & {ENTRIES{take_way}};
  assign close_hit = decode_256(close_tag) & {ENTRIES{close_valid}};
  assign free_hit = decode_256(free_tag) & {ENTRIES{free_valid}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      closed_q <= '0;
    end else begin
      valid_q <= (valid_q & ~free_hit) | allocate_hit;
      closed_q <= (closed_q | close_hit) & ~allocate_hit;
    end
  end

  assign tag_pending = valid_q[tag_query] & !closed_q[tag_query];

  // DRAIN COPY
  for (genvar w = 0; w < 2; w++) begin : g_drain
    sram_2p_128x64 u_drain (
      .clk           (clk),
      .read_enable   (copy_read_valid & (copy_read_tag[0] == 1'(w))),
      .read_address  (copy_read_tag[TAG_BITS-1:1]),
      .read_data     (drain_word[w]),
      .write_enable  (way_write[w]),
      .write_address (l2_set_q),
      .write_data    ({45'b0, new_count[w], new_head}),
      .write_mask    ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (copy_read_valid) begin
      copy_way_q <= copy_read_tag[0];
    end
  end

  assign copy_head = drain_word[copy_way_q][WAITER_BITS-1:0];
  assign copy_count = drain_word[copy_way_q][WAITER_BITS +: COUNT_BITS];

  // RETRY ENTRY STATE
  // A free wakes every waiting entry of its set, also one that L2 sends back to waiting in that cycle.
  assign park_hit = decode_32(park_index_q) & {RETRY_ENTRIES{park}};
  assign append_hit = retry_match & {RETRY_ENTRIES{joined & !hit}};
  assign select_hit = decode_32(reentry_index_q) & {RETRY_ENTRIES{reentry_go}};
  assign l2_entry_hit = decode_32(l2_entry_q) & {RETRY_ENTRIES{l2_reentry_q}};

  always_comb begin
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      wake[e] = free_valid & (retry_set_q[e] == free_tag[TAG_BITS-1:1]);
      retry_state_next[e] = retry_state_q[e];
      case (retry_state_q[e])
        RETRY_FREE: begin
          if (park_hit[e]) begin
            retry_state_next[e] = RETRY_WAITING;
          end
        end
        RETRY_WAITING: begin
          if (wake[e]) begin
            retry_state_next[e] = RETRY_READY;
          end
        end
        RETRY_READY: begin
          if (select_hit[e]) begin
            retry_state_next[e] = RETRY_IN_FLIGHT;
          end
        end
        default: begin
          if (l2_entry_hit[e] & reentry_done) begin
            retry_state_next[e] = RETRY_FREE;
          end else if (l2_entry_hit[e] & wake[e]) begin
            retry_state_next[e] = RETRY_READY;
          end else if (l2_entry_hit[e]) begin
            retry_state_next[e] = RETRY_WAITING;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      if (!core_rst_n) begin
        retry_state_q[e] <= RETRY_FREE;
      end else begin
        retry_state_q[e] <= retry_state_next[e];
      end
    end
  end

  // RETRY ENTRY CONTENTS
  for (genvar e = 0; e < RETRY_ENTRIES; e++) begin : g_retry
    logic                   key_clk;
    logic                   list_clk;
    logic [KEY_BITS-1:0]    key_q;
    logic [SET_BITS-1:0]    set_q;
    logic [WAITER_BITS-1:0] head_q;
    logic [COUNT_BITS-1:0]  count_q;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (park_hit[e] | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (key_clk)
    );

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (park_hit[e] | append_hit[e] | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= l2_key_q;
      set_q <= l2_set_q;
    end

    always_ff @(posedge list_clk) begin
      head_q <= append_id;
      count_q <= park ? COUNT_BITS'(1) : join_count + 1'b1;
    end

    assign retry_key_q[e] = key_q;
    assign retry_set_q[e] = set_q;
    assign retry_head_q[e] = head_q;
    assign retry_count_q[e] = count_q;
  end

  // RETRY PICKS
  // Park and release never meet in one cycle, so the next free entry is picked for each case
  // from flops and selected by the L2 outcome. Admission keeps a free entry whenever a park can
  // happen, so these picks need no found bit.
  always_comb begin
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      retry_free_now[e] = retry_state_q[e] == RETRY_FREE;
      ready_early[e] = ((retry_state_q[e] == RETRY_READY) & !select_hit[e]) | ((retry_state_q[e] == RETRY_WAITING) & wake[e]);
    end
  end

  assign free_pick_kept = first_index_32(retry_free_now);
  assign free_pick_parked = first_index_32(retry_free_now & ~decode_32(park_index_q));
  assign free_pick_released = first_index_32(retry_free_now | l2_entry_hit);
  assign ready_pick = first_one_32(ready_early);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reentry_valid_q <= 1'b0;
      retry_free_q <= (RETRY_BITS+1)'(RETRY_ENTRIES);
      retry_room_one_q <= 1'b0;
      retry_room_two_q <= 1'b0;
    end else begin
      reentry_valid_q <= ready_pick[5];
      if (park) begin
        retry_free_q <= retry_free_q - 1'b1;
        retry_room_one_q <= retry_free_q >= (RETRY_BITS+1)'(2);
        retry_room_two_q <= retry_free_q >= (RETRY_BITS+1)'(3);
      end else if (reentry_done) begin
        retry_free_q <= retry_free_q + 1'b1;
        retry_room_one_q <= 1'b1;
        retry_room_two_q <= retry_free_q >= (RETRY_BITS+1)'(1);
      end else begin
        retry_room_one_q <= retry_free_q >= (RETRY_BITS+1)'(1);
        retry_room_two_q <= retry_free_q >= (RETRY_BITS+1)'(2);
      end
    end
  end

  always_ff @(posedge clk) begin
    reentry_index_q <= ready_pick[RETRY_BITS-1:0];
    if (park) begin
      park_index_q <= free_pick_parked;
    end else if (reentry_done) begin
      park_index_q <= free_pick_released;
    end else begin
      park_index_q <= free_pick_kept;
    end
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_merge_q <= 1'b0;
      count_retry_q <= 1'b0;
    end else begin
      count_merge_q <= l2_new & (hit | joined);
      count_retry_q <= park;
    end
  end

  assign count_merge = count_merge_q;
  assign count_retry = count_retry_q;
  assign idle = !(|valid_q) & (retry_free_q == (RETRY_BITS+1)'(RETRY_ENTRIES)) & !l2_valid_q;

endmodule
