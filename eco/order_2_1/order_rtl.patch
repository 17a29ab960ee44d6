Release 2.1: a row's tag tested in the cycle after beat 0 is taken, the parked rows of a set
re-entering in the order in which they parked, and finished bags leaving in the order in which
they finish (specification, Layton-EMB interface, sections Fabric response, Where requests meet
and Pooled output). Applied by make to a copy of release 1.2.1's sources.

--- a/rtl/bag_table.sv
+++ b/rtl/bag_table.sv
@@ -38,7 +38,6 @@
 
   logic [SLOTS-1:0]      in_use_q;
   logic [SLOTS-1:0]      last_seen_q;
-  logic [SLOTS-1:0]      offered_q;
   logic [SLOTS-1:0]      empty_q;
   logic [COUNT_BITS-1:0] outstanding_q [SLOTS];
   logic [BAG_BITS-1:0]   bag_id_q [SLOTS];
@@ -47,6 +46,10 @@
   logic                  finish_valid_q;
   logic [SLOT_BITS-1:0]  finish_slot_q;
   logic [BAG_BITS-1:0]   finish_bag_q;
+  logic [SLOT_BITS-1:0]  finish_queue_q [SLOTS];  // finished slots in the order they finished
+  logic [SLOT_BITS-1:0]  finish_write_q;
+  logic [SLOT_BITS-1:0]  finish_read_q;
+  logic [SLOT_BITS:0]    finish_count_q;
   logic                  count_row_q;
   logic                  count_bag_q;
 
@@ -56,13 +59,15 @@
   logic [SLOTS-1:0]      release_hit;
   logic [SLOTS-1:0]      clear_hit;
   logic [SLOTS-1:0]      in_use_next;
-  logic [SLOTS-1:0]      finished;
+  logic [SLOTS-1:0]      finishing;
+  logic                  finish_push;
+  logic [SLOT_BITS-1:0]  finish_push_slot;
+  logic                  finish_pop;
   logic                  finish_load;
   logic                  free_found;
   logic [SLOT_BITS-1:0]  free_pick;
   logic                  finish_found;
   logic [SLOT_BITS-1:0]  finish_pick;
-  logic [SLOTS-1:0]      offer_hit;
 
   // SLOT DECODE
   assign open_hit = decode_32(bag_open_slot) & {SLOTS{bag_open_valid}};
@@ -70,7 +75,6 @@
   assign done_hit = decode_32(job_done_slot) & {SLOTS{job_done_valid}};
   assign release_hit = decode_32(bag_release_slot) & {SLOTS{bag_release_valid}};
   assign clear_hit = decode_32(empty_clear_slot) & {SLOTS{empty_clear_valid}};
-  assign offer_hit = decode_32(finish_pick) & {SLOTS{finish_load & finish_found}};
 
   // SLOT FLAGS
   assign in_use_next = (in_use_q & ~release_hit) | open_hit;
@@ -79,12 +83,10 @@
     if (!core_rst_n) begin
       in_use_q <= '0;
       last_seen_q <= '0;
-      offered_q <= '0;
       empty_q <= '1;
     end else begin
       in_use_q <= in_use_next;
       last_seen_q <= (last_seen_q & ~open_hit) | (index_hit & {SLOTS{bag_index_last}});
-      offered_q <= (offered_q & ~open_hit) | offer_hit;
       empty_q <= (empty_q & ~clear_hit) | open_hit;
     end
   end
@@ -143,16 +145,59 @@
   assign slot_free_index = free_index_q;
 
   // FINISHED BAGS
+  // A bag finishes when its last outstanding row is done after its last index, which happens to at
+  // most one slot a cycle. Finished slots queue in that order, one entry per slot.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      finished[s] = in_use_q[s] & last_seen_q[s] & !offered_q[s] & (outstanding_q[s] == '0);
+      finishing[s] = done_hit[s] & !index_hit[s] & last_seen_q[s] & (outstanding_q[s] == COUNT_BITS'(1));
     end
   end
 
-  assign {finish_found, finish_pick} = first_one_32(finished);
+  assign finish_push = |finishing;
+  assign finish_push_slot = job_done_slot;
 
-  // A slot is marked offered when it enters the output register, so it is never picked twice.
+  for (genvar e = 0; e < SLOTS; e++) begin : g_finish
+    logic                 gated_clk;
+    logic [SLOT_BITS-1:0] value_q;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((finish_push & (finish_write_q == SLOT_BITS'(e))) | !core_rst_n),
+      .test_enable (test_mode),
+      .gated_clk   (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      value_q <= finish_push_slot;
+    end
+
+    assign finish_queue_q[e] = value_q;
+  end
+
+  assign finish_found = finish_count_q != '0;
+  assign finish_pick = finish_queue_q[finish_read_q];
   assign finish_load = !finish_valid_q | finish_ready;
+  assign finish_pop = finish_load & finish_found;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      finish_write_q <= '0;
+      finish_read_q <= '0;
+      finish_count_q <= '0;
+    end else begin
+      if (finish_push) begin
+        finish_write_q <= finish_write_q + 1'b1;
+      end
+      if (finish_pop) begin
+        finish_read_q <= finish_read_q + 1'b1;
+      end
+      if (finish_push & !finish_pop) begin
+        finish_count_q <= finish_count_q + 1'b1;
+      end else if (finish_pop & !finish_push) begin
+        finish_count_q <= finish_count_q - 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
--- a/rtl/merge_table.sv
+++ b/rtl/merge_table.sv
@@ -68,11 +68,12 @@
   logic [SET_BITS-1:0]      retry_set_q [RETRY_ENTRIES];
   logic [WAITER_BITS-1:0]   retry_head_q [RETRY_ENTRIES];
   logic [COUNT_BITS-1:0]    retry_count_q [RETRY_ENTRIES];
+  logic [RETRY_BITS-1:0]    retry_place_q [RETRY_ENTRIES];  // older entries of the same set
   logic [RETRY_BITS:0]      retry_free_q;
   logic                     retry_room_one_q;
   logic                     retry_room_two_q;
   logic [RETRY_BITS-1:0]    park_index_q;              // free entry for the next park
-  logic                     reentry_valid_q;           // lowest ready entry
+  logic                     reentry_valid_q;           // lowest ready entry that is first of its set
   logic [RETRY_BITS-1:0]    reentry_index_q;
 
   // STAGE L2
@@ -155,6 +156,14 @@
   logic [RETRY_BITS-1:0]    free_pick_parked;
   logic [RETRY_BITS-1:0]    free_pick_released;
   logic [5:0]               ready_pick;
+  logic [RETRY_ENTRIES-1:0] same_set;
+  logic [RETRY_ENTRIES-1:0] set_older;
+  logic [2:0]               older_quad [8];
+  logic [4:0]               older_half [2];
+  logic [RETRY_BITS-1:0]    park_place;
+  logic [RETRY_ENTRIES-1:0] place_load;
+  logic [RETRY_ENTRIES-1:0] place_step;
+  logic [RETRY_ENTRIES-1:0] set_first;
 
   // ADMISSION
   // Resources are counted from flops, with the index now in L2 held as a reservation, so L2 never stalls.
@@ -424,6 +433,46 @@
     assign retry_count_q[e] = count_q;
   end
 
+  // RETRY ORDER
+  // The rows of a set re-enter in the order in which they parked. Each entry keeps the number of
+  // older live entries of its set, counted at L2 when it parks, and only an entry with none is
+  // picked. Every entry of the set moves up one place when its first entry leaves with a way. The
+  // count is summed in a tree of four-entry groups, and a park leaves at least one entry free, so
+  // at most 31 are counted.
+  always_comb begin
+    for (int e = 0; e < RETRY_ENTRIES; e++) begin
+      same_set[e] = retry_set_q[e] == l2_set_q;
+    end
+    set_older = same_set & retry_live;
+    for (int q = 0; q < 8; q++) begin
+      older_quad[q] = (3'(set_older[4*q]) + 3'(set_older[4*q+1]))
+                    + (3'(set_older[4*q+2]) + 3'(set_older[4*q+3]));
+    end
+    for (int h = 0; h < 2; h++) begin
+      older_half[h] = (5'(older_quad[4*h]) + 5'(older_quad[4*h+1]))
+                    + (5'(older_quad[4*h+2]) + 5'(older_quad[4*h+3]));
+    end
+    park_place = older_half[0] + older_half[1];
+  end
+
+  always_comb begin
+    for (int e = 0; e < RETRY_ENTRIES; e++) begin
+      place_load[e] = l2_new & retry_free_now[e] & (park_index_q == RETRY_BITS'(e));
+      place_step[e] = reentry_done & set_older[e] & !l2_entry_hit[e];
+      set_first[e] = retry_place_q[e] == '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < RETRY_ENTRIES; e++) begin
+      if (place_load[e]) begin
+        retry_place_q[e] <= park_place;
+      end else if (place_step[e]) begin
+        retry_place_q[e] <= retry_place_q[e] - 1'b1;
+      end
+    end
+  end
+
   // RETRY PICKS
   // Park and release never meet in one cycle, so the next free entry is picked for each case
   // from flops and selected by the L2 outcome. Admission keeps a free entry whenever a park can
@@ -431,7 +480,7 @@
   always_comb begin
     for (int e = 0; e < RETRY_ENTRIES; e++) begin
       retry_free_now[e] = retry_state_q[e] == RETRY_FREE;
-      ready_early[e] = ((retry_state_q[e] == RETRY_READY) & !select_hit[e]) | ((retry_state_q[e] == RETRY_WAITING) & wake[e]);
+      ready_early[e] = set_first[e] & (((retry_state_q[e] == RETRY_READY) & !select_hit[e]) | ((retry_state_q[e] == RETRY_WAITING) & wake[e]));
     end
   end
 
--- a/rtl/rsp_ingress.sv
+++ b/rtl/rsp_ingress.sv
@@ -55,6 +55,8 @@
   logic [1:0]                beat_q;
   logic [TAG_BITS-1:0]       row_tag_q;
   logic                      row_pending_q;
+  logic                      tested_q;                  // beat 0 in the main register has had its tag test
+  logic                      tested_pending_q;
   logic [SLOT_BITS-1:0]      row_slot_q;
   logic                      row_error_q;
   logic [SLOTS-1:0]          slot_in_use_q;
@@ -81,6 +83,8 @@
   logic                      main_last;
   logic                      first_beat;
   logic                      final_beat;
+  logic                      tag_test;
+  logic                      first_pending;
   logic                      pending;
   logic [SLOT_BITS-1:0]      slot;
   logic                      beat_error;
@@ -127,12 +131,33 @@
   assign first_beat = beat_q == 2'd0;
   assign final_beat = beat_q == 2'd3;
   assign consume = main_valid_q & (!first_beat | slot_free_valid_q);
-  assign tag_query = main_tag;
-  assign pending = first_beat ? tag_pending : row_pending_q;
   assign slot = first_beat ? slot_free_index_q : row_slot_q;
-  assign allocate = consume & first_beat & tag_pending;
   assign beat_error = (main_last != final_beat) | (!first_beat & (main_tag != row_tag_q));
 
+  // TAG TEST
+  // The tag is tested in the cycle after the port takes beat 0, which is its first cycle in the
+  // main register, and the outcome is kept while the beat waits for a row slot. Tested later, the
+  // entry would still take merges, or its tag could be allocated again, after beat 0.
+  assign tag_query = main_tag;
+  assign tag_test = main_valid_q & first_beat & !tested_q;
+  assign first_pending = tested_q ? tested_pending_q : tag_pending;
+  assign pending = first_beat ? first_pending : row_pending_q;
+  assign allocate = consume & first_beat & first_pending;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      tested_q <= 1'b0;
+    end else begin
+      tested_q <= main_valid_q & first_beat & !consume;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (tag_test) begin
+      tested_pending_q <= tag_pending;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       beat_q <= '0;
@@ -144,7 +169,7 @@
   always_ff @(posedge clk) begin
     if (consume & first_beat) begin
       row_tag_q <= main_tag;
-      row_pending_q <= tag_pending;
+      row_pending_q <= first_pending;
       row_slot_q <= slot_free_index_q;
     end
   end
@@ -191,9 +216,9 @@
       count_drop_q <= 1'b0;
       count_error_q <= 1'b0;
     end else begin
-      close_valid_q <= allocate;
+      close_valid_q <= tag_test & tag_pending;
       finish_q <= copy_read_valid;
-      count_drop_q <= consume & first_beat & !tag_pending;
+      count_drop_q <= tag_test & !tag_pending;
       count_error_q <= consume & final_beat & (row_error_q | beat_error);
     end
   end
