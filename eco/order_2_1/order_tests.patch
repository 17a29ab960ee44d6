Release 2.1 bench: a row's tag tested when its beat 0 is taken, also while the beat waits for a
row slot (close_at_first_beat and stray_tag_taken_late at the end of +test=stray_responses), the
parked rows of a set re-entering in the order in which they parked (retry_set_order at the end of
+test=set_full), and bags leaving in the order in which they finish (finish_order at the end of
+test=backpressure). Applied by make r21_base_sources after the RTL patch of eco/order_2_1/.

--- a/tb/layton_emb_tb.sv
+++ b/tb/layton_emb_tb.sv
@@ -524,6 +524,9 @@
   int rsp_gap_pct = 0;
   bit rsp_hold = 1'b0;
   bit rsp_in_order = 1'b0;
+  bit rsp_hold_set_on = 1'b0;         // rows of rsp_hold_set wait while the others flow
+  logic [6:0] rsp_hold_set = '0;
+  logic [7:0] rsp_pick [$];           // rows sent first, each once it is due, even under a hold
   bit real_fault_next = 1'b0;
   bit stray_at_release = 1'b0;
   stray_t release_stray;
@@ -628,16 +631,45 @@
     rsp_active = 1'b0;
   endfunction
 
+  // tag of the read of `address` held by the fabric, -1 if none
+  function automatic int busy_tag(logic [47:0] address);
+    /* verilator unroll_disable */
+    for (int t = 0; t < 256; t++) begin
+      if (tag_busy[t] && tag_address[t] == address) return t;
+    end
+    return -1;
+  endfunction
+
+  function automatic int due_pick();
+    int eligible [$];
+    if (rsp_pick.size() > 0) begin
+      foreach (due_tags[i]) begin
+        if (due_tags[i] == rsp_pick[0]) begin
+          void'(rsp_pick.pop_front());
+          return i;
+        end
+      end
+    end
+    if (rsp_hold || due_tags.size() == 0) return -1;
+    if (!rsp_hold_set_on) return rsp_in_order ? 0 : $urandom_range(due_tags.size() - 1);
+    foreach (due_tags[i]) begin
+      if (due_tags[i][7:1] != rsp_hold_set) eligible.push_back(i);
+    end
+    if (eligible.size() == 0) return -1;
+    return rsp_in_order ? eligible[0] : eligible[$urandom_range(eligible.size() - 1)];
+  endfunction
+
   function automatic bit start_row();
     int pick;
     logic [7:0] tag;
+    pick = -1;
+    if (stray_queue.size() == 0) pick = due_pick();
     if (stray_queue.size() > 0) begin
       rsp_current = stray_queue.pop_front();
       rsp_is_stray = 1'b1;
       rsp_row = row_content(rsp_current.address);
     end
-    else if (!rsp_hold && due_tags.size() > 0) begin
-      pick = rsp_in_order ? 0 : $urandom_range(due_tags.size() - 1);
+    else if (pick >= 0) begin
       tag = due_tags[pick];
       due_tags.delete(pick);
       rsp_current = '{tag: tag, other_tag: tag, address: tag_address[tag], fault: 2'(real_fault_next)};
@@ -1388,6 +1420,160 @@
     req_ready_pct = 30;
     wait_drain(40000);
     check_counters(0);
+    finish_order();
+  endtask
+
+  // Six one-row bags take bag slots 0 to 5 with pool_ready low, and their rows return last bag
+  // first, 40 cycles apart, so the bags finish in the order 5 to 0 and must leave in that order.
+  task automatic finish_order();
+    logic [47:0] addresses [6];
+    logic [15:0] ids [6];
+    logic [31:0] start_bags;
+    string finished;
+    string left;
+    int tag;
+    int leaving;
+    int waited;
+    wait_drain(40000);
+    req_ready_pct = 100;
+    rsp_gap_pct = 0;
+    idx_valid_pct = 100;
+    round_trip = 40;
+    round_trip_jitter = 0;
+    apb_read(BAGS_OUT, start_bags);
+
+    rsp_hold = 1'b1;
+    pool_ready_pct = 0;
+    /* verilator unroll_disable */
+    for (int b = 0; b < 6; b++) begin
+      stage_keys.push_back({4'd2, row_in_set(4'd2, 7'(20 * b + 3), $urandom)});
+      addresses[b] = base_model[2] + {stage_keys[0][31:0], 7'd0};
+      commit_bag();
+      ids[b] = bag_id[(next_serial - 1) % BAG_STORE];
+    end
+    wait_accepted(200);
+    wait_cycles(round_trip + 20);
+
+    // rows back last bag first
+    finished = "";
+    /* verilator unroll_disable */
+    for (int b = 5; b >= 0; b--) begin
+      tag = busy_tag(addresses[b]);
+      if (tag < 0) fail($sformatf("no read of the row of bag %0d of six", b));
+      rsp_pick.push_back(8'(tag));
+      finished = {finished, $sformatf(" %0d", b)};
+      wait_cycles(40);
+    end
+    wait_cycles(40);
+    if (!pool_valid) fail("no finished bag on offer with pool_ready low");
+
+    pool_ready_pct = 100;
+    left = "";
+    leaving = 0;
+    waited = 0;
+    while (leaving < 6) begin
+      @(negedge clk);
+      if (pool_valid && pool_ready && pool_last) begin
+        for (int b = 0; b < 6; b++) if (pool_bag == ids[b]) left = {left, $sformatf(" %0d", b)};
+        leaving++;
+      end
+      waited++;
+      if (waited > 500) fail($sformatf("%0d of six finished bags left after pool_ready rose", leaving));
+    end
+    if (left != finished)
+      fail($sformatf("bags left in the order%s, finished in the order%s (bags leave in the order in which they finish)",
+                     left, finished));
+    rsp_hold = 1'b0;
+    wait_drain(2000);
+    apb_expect(BAGS_OUT, start_bags + 6, "BAGS_OUT after six bags left in finish order");
+    check_counters(0);
+  endtask
+
+  // The rows of a set re-enter in the order in which they parked. Row p parks last of 32, so in
+  // the highest retry entry, and the 31 rows of other sets ahead of it leave again. Each later row
+  // of p's set then parks in a lower entry than p, 30 cycles before the oldest held row of the set
+  // frees a way, and every free must go to the oldest row parked.
+  task automatic retry_set_order();
+    logic [6:0] set;
+    logic [47:0] parked [$];
+    logic [35:0] key;
+    logic [31:0] start_retries;
+    int serial;
+    int tag;
+    int waited;
+    wait_drain(20000);
+    round_trip = 40;
+    round_trip_jitter = 0;
+    apb_read(RETRIES, start_retries);
+    set = 7'($urandom);
+
+    // both ways of the set, then both ways of 16 other sets and 31 rows parked behind them
+    rsp_hold = 1'b1;
+    /* verilator unroll_disable */
+    for (int i = 0; i < 2; i++) stage_keys.push_back({4'd1, row_in_set(4'd1, set, $urandom)});
+    commit_bag();
+    /* verilator unroll_disable */
+    for (int i = 0; i < 63; i++) stage_keys.push_back({4'd1, row_in_set(4'd1, set ^ 7'(i % 16 + 1), $urandom)});
+    commit_bag();
+    serial = next_serial - 1;
+    key = {4'd1, row_in_set(4'd1, set, $urandom)};
+    stage_keys.push_back(key);
+    commit_bag();
+    parked.push_back(base_model[1] + {key[31:0], 7'd0});
+    wait_accepted(2000);
+    wait_cycles(60);
+    apb_expect(RETRIES, start_retries + 32, "RETRIES with the retry queue full");
+
+    // the other sets drain and free their entries
+    rsp_hold_set = set;
+    rsp_hold_set_on = 1'b1;
+    rsp_hold = 1'b0;
+    waited = 0;
+    while (bag_live[serial % BAG_STORE]) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 5000) fail("rows of the other sets not pooled");
+    end
+    if (address_reads.exists(parked[0])) fail("row parked behind a full set read with the set still full");
+
+    /* verilator unroll_disable */
+    for (int i = 0; i < 40; i++) begin
+      key = {4'd1, row_in_set(4'd1, set, $urandom)};
+      stage_keys.push_back(key);
+      commit_bag();
+      parked.push_back(base_model[1] + {key[31:0], 7'd0});
+      wait_cycles(30);
+
+      // the oldest held row of the set frees a way
+      tag = {set, 1'b0};
+      if (!tag_busy[tag] || (tag_busy[tag + 1] && tag_issue[tag + 1] < tag_issue[tag])) tag = tag + 1;
+      if (!tag_busy[tag]) fail("bench holds no row of the full set");
+      rsp_pick.push_back(8'(tag));
+      waited = 0;
+      while (tag_busy[tag]) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 500) fail("held row of the full set not returned");
+      end
+      wait_cycles(20);
+      if (!address_reads.exists(parked[0])) begin
+        foreach (parked[j]) begin
+          if (address_reads.exists(parked[j]))
+            fail($sformatf("free %0d of set %0d went to row %h, parked %0d rows after row %h, which has no read (the rows of a set re-enter in the order in which they parked)",
+                           i + 1, set, parked[j], j, parked[0]));
+        end
+        fail($sformatf("free %0d of set %0d gave no parked row a read", i + 1, set));
+      end
+      void'(parked.pop_front());
+      foreach (parked[j]) begin
+        if (address_reads.exists(parked[j])) fail($sformatf("two parked rows of set %0d read after one free", set));
+      end
+    end
+
+    rsp_hold_set_on = 1'b0;
+    wait_drain(20000);
+    apb_expect(RETRIES, start_retries + 72, "RETRIES after 72 rows parked");
+    check_counters(start_retries + 72);
   endtask
 
   task automatic test_set_full();
@@ -1465,6 +1651,7 @@
     end
     wait_drain(60000);
     check_counters(start_retries + 33);
+    retry_set_order();
   endtask
 
   // All 512 waiters in use, from a drained core.
@@ -1702,6 +1889,208 @@
       fail("stray rows never or always made a base write fail");
     check_counters(0);
     response_error_events();
+    close_at_first_beat();
+    stray_tag_taken_late();
+  endtask
+
+  // ROW SLOTS HELD FULL
+  // Forty rows of table 8, in sets other than `skip`, are each named by six bags of forty
+  // indices, and all their reads are held. They are then sent back to back: a row slot frees only
+  // when its six jobs have been pooled, about 45 cycles a row, so from the 33rd row on each beat 0
+  // waits for a slot with beat 1 in the skid and rsp_ready low, and the slots stay full for over a
+  // thousand cycles.
+  logic [47:0] slot_rows [$];
+  int slot_serials [$];
+
+  task automatic fill_row_slots(logic [6:0] skip);
+    logic [35:0] keys [$];
+    int tag;
+    slot_rows.delete();
+    slot_serials.delete();
+    rsp_hold = 1'b1;
+    /* verilator unroll_disable */
+    for (int i = 0; i < 40; i++) begin
+      keys.push_back({4'd8, row_in_set(4'd8, skip + 7'(i + 1), $urandom)});
+      slot_rows.push_back(base_model[8] + {keys[i][31:0], 7'd0});
+    end
+    /* verilator unroll_disable */
+    for (int b = 0; b < 6; b++) begin
+      foreach (keys[i]) stage_keys.push_back(keys[i]);
+      commit_bag();
+      slot_serials.push_back(next_serial - 1);
+    end
+    wait_accepted(2000);
+    wait_cycles(round_trip + round_trip_jitter + 20);
+    foreach (slot_rows[i]) begin
+      tag = busy_tag(slot_rows[i]);
+      if (tag < 0) fail("read of a row for the full row slots not issued");
+      rsp_pick.push_back(8'(tag));
+    end
+  endtask
+
+  // The next row whose beat 0 waits for a row slot, beat 1 taken and rsp_ready low. Returns the
+  // cycle in which the port took its beat 0.
+  task automatic wait_first_beat_held(bit stray, output longint first_beat);
+    int taken;
+    int waited;
+    taken = rows_taken;
+    first_beat = -1;
+    waited = 0;
+    while (!(first_beat >= 0 && rsp_active && rsp_is_stray == stray && rsp_beat == 2 && !rsp_ready)) begin
+      @(negedge clk);
+      if (rows_taken != taken) begin
+        taken = rows_taken;
+        first_beat = cycle - 1;
+      end
+      waited++;
+      if (waited > 3000) fail("no beat 0 waited for a row slot");
+    end
+  endtask
+
+  // The six bags of the forty rows out, with bag `watch_id` (-1 for none) kept off the port.
+  task automatic wait_slot_bags(int watch_id);
+    int waited;
+    waited = 0;
+    foreach (slot_serials[i]) begin
+      while (bag_live[slot_serials[i] % BAG_STORE]) begin
+        @(negedge clk);
+        if (pool_valid && int'(pool_bag) == watch_id)
+          fail($sformatf("bag %0d left before its row was returned, with the elements of a row whose tag was not pending at its beat 0",
+                         watch_id));
+        waited++;
+        if (waited > 6000) fail("bags of the full row slots not output");
+      end
+    end
+    if (watch_id >= 0) begin
+      repeat (100) begin
+        @(negedge clk);
+        if (pool_valid && int'(pool_bag) == watch_id)
+          fail($sformatf("bag %0d left before its row was returned, with the elements of a row whose tag was not pending at its beat 0",
+                         watch_id));
+      end
+    end
+  endtask
+
+  // An entry is closed from its first beat. A one-index bag for a row whose beat 0 was taken 6 or
+  // 12 cycles before and still waits for a row slot allocates a second entry and a second read.
+  task automatic close_at_first_beat();
+    int offsets [2];
+    logic [31:0] start_reads;
+    logic [31:0] start_merges;
+    logic [35:0] key;
+    logic [47:0] address;
+    longint first_beat;
+    logic [7:0] tag;
+    offsets = '{6, 12};
+    wait_drain(20000);
+    round_trip = 60;
+    round_trip_jitter = 0;
+    apb_read(READS, start_reads);
+    apb_read(MERGES, start_merges);
+    fill_row_slots(7'($urandom));
+
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 2; trial++) begin
+      wait_first_beat_held(1'b0, first_beat);
+      tag = rsp_current.tag;
+      address = tag_address[tag];
+      key = address_key[address];
+      while (cycle < first_beat + offsets[trial] - 1) @(negedge clk);
+      stage_keys.push_back(key);
+      commit_bag();
+      wait_accepted(20);
+      if (idx_last_accept != first_beat + offsets[trial])
+        fail($sformatf("bench took the index %0d cycles after beat 0, planned %0d", idx_last_accept - first_beat,
+                       offsets[trial]));
+      wait_cycles(3);
+      if (!rsp_active || rsp_current.tag != tag || rsp_beat != 2)
+        fail("beat 0 got a row slot before the index was looked up, bench timing");
+      wait_cycles(10);
+      if (address_reads[address] != 2)
+        fail($sformatf("index for row %h taken %0d cycles after the row's beat 0 joined its entry: %0d read of the row, expected 2 (an entry is closed from its first beat)",
+                       address, offsets[trial], address_reads[address]));
+    end
+
+    wait_slot_bags(-1);
+    rsp_hold = 1'b0;
+    wait_drain(20000);
+    apb_expect(READS, start_reads + 42, "READS after two indices behind a closed entry");
+    apb_expect(MERGES, start_merges + 200, "MERGES after two indices behind a closed entry");
+    check_counters(0);
+  endtask
+
+  // The tag is tested in the cycle after the port takes beat 0. A row on a tag that is not
+  // pending then, whose beat 0 waits for a row slot, is dropped even after a new index has taken
+  // that tag's way, and the new row's bag is pooled from its own row.
+  task automatic stray_tag_taken_late();
+    logic [6:0] set;
+    logic [35:0] first_key;
+    logic [35:0] late_key;
+    logic [47:0] late_address;
+    logic [31:0] start_dropped;
+    logic [15:0] late_id;
+    logic [7:0] stray_tag;
+    longint first_beat;
+    int tag;
+    int waited;
+    wait_drain(20000);
+    round_trip = 60;
+    round_trip_jitter = 0;
+    apb_read(DROPPED, start_dropped);
+    expect_response_error("before a row on a tag not pending");
+
+    // one way of the set pending, its row held
+    set = 7'($urandom);
+    first_key = {4'd8, row_in_set(4'd8, set, $urandom)};
+    late_key = {4'd8, row_in_set(4'd8, set, $urandom)};
+    late_address = base_model[8] + {late_key[31:0], 7'd0};
+    rsp_hold = 1'b1;
+    stage_keys.push_back(first_key);
+    commit_bag();
+    fill_row_slots(set);
+    tag = busy_tag(base_model[8] + {first_key[31:0], 7'd0});
+    if (tag < 0) fail("read of the first row of the set not issued");
+    stray_tag = 8'(tag) ^ 8'd1;
+
+    // the row on the other tag right behind the forty
+    waited = 0;
+    while (rsp_pick.size() > 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 3000) fail("rows for the full row slots not sent");
+    end
+    stray_queue.push_back('{tag: stray_tag, other_tag: stray_tag, address: {2'b01, 39'($urandom), 7'd0}, fault: 2'd0});
+    wait_first_beat_held(1'b1, first_beat);
+
+    // the free way taken by a new row, its read issued while beat 0 waits
+    wait_cycles(1);
+    stage_keys.push_back(late_key);
+    commit_bag();
+    late_id = bag_id[(next_serial - 1) % BAG_STORE];
+    waited = 0;
+    while (!address_reads.exists(late_address)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 40) fail("read of the new row of the set not taken");
+    end
+    if (busy_tag(late_address) != int'(stray_tag)) fail("new row of the set did not take the free way");
+    if (!rsp_active || !rsp_is_stray || rsp_beat != 2) fail("beat 0 on the free tag got a row slot before the new read, bench timing");
+
+    waited = 0;
+    while (rsp_active && rsp_is_stray) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 500) fail("row on the free tag not taken");
+    end
+    wait_cycles(4);
+    apb_expect(DROPPED, start_dropped + 1, "DROPPED after a row on a tag not pending when its beat 0 was taken");
+    expect_response_error("after a row on a tag not pending");
+
+    // the new row's bag waits for its own row
+    wait_slot_bags(int'(late_id));
+    rsp_hold = 1'b0;
+    wait_drain(20000);
+    check_counters(0);
   endtask
 
   // RESPONSE ERROR
