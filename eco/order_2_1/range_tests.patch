Release 2.1 bench: the range test (+test=range with +round_trip, +bag_size and +window), a fixed
round trip, bags of exactly that many unique rows, the index stream always offered and the
consumer always ready, failing when the rate cannot round to 8.00 cycles a row. Run outside the
sign-off's twelve runs by make range21 (tests/range/run). Applied after order_tests.patch.

--- a/tb/layton_emb_tb.sv
+++ b/tb/layton_emb_tb.sv
@@ -1393,6 +1393,146 @@
     check_counters(0);
   endtask
 
+  // RANGE POINTS
+  // Bags of exactly range_bag_size rows, each row used once in the run, are kept queued so that
+  // the index stream is always offered.
+  bit range_feed = 1'b0;
+  int range_bag_size = 1;
+  bit range_used [logic [35:0]];
+
+  function automatic void queue_range_bag();
+    logic [35:0] key;
+    for (int i = 0; i < range_bag_size; i++) begin
+      key = {4'($urandom), 32'($urandom)};
+      while (range_used.exists(key)) key = {4'($urandom), 32'($urandom)};
+      range_used[key] = 1'b1;
+      stage_keys.push_back(key);
+    end
+    commit_bag();
+  endfunction
+
+  // port figures
+  bit range_counting = 1'b0;
+  int range_beat = 0;
+  longint range_issue [256];
+  longint range_trip_min = 0;
+  longint range_trip_max = 0;
+  longint range_trip_sum = 0;
+  int range_trip_count = 0;
+  longint range_cycles = 0;
+  longint range_idx_stalls = 0;
+  longint range_rsp_stalls = 0;
+
+  // The round trip is taken from the request transfer to the transfer of beat 0 of its row.
+  always @(posedge clk) begin : range_monitor
+    longint trip;
+    if (!rst_n) range_beat = 0;
+    else begin
+      if (req_valid && req_ready) range_issue[req_tag] = cycle;
+      if (rsp_valid && rsp_ready) begin
+        if (range_beat == 0 && range_counting) begin
+          trip = cycle - range_issue[rsp_tag];
+          if (range_trip_count == 0 || trip < range_trip_min) range_trip_min = trip;
+          if (range_trip_count == 0 || trip > range_trip_max) range_trip_max = trip;
+          range_trip_sum += trip;
+          range_trip_count++;
+        end
+        range_beat = (range_beat + 1) % 4;
+      end
+      if (range_counting) begin
+        range_cycles++;
+        if (idx_valid && !idx_ready) range_idx_stalls++;
+        if (rsp_valid && !rsp_ready) range_rsp_stalls++;
+      end
+    end
+  end
+
+  // The counter is sampled in one core cycle of each APB transfer, so the cycles between the two
+  // samples lie between the gap separating the transfers and the span covering both.
+  task automatic test_range();
+    int trip = 500;
+    int window = 60000;
+    int settle = -1;
+    real limit = 8.005;
+    int read_limit = 0;
+    longint first_call;
+    longint first_return;
+    longint second_call;
+    longint second_return;
+    logic [31:0] first_rows;
+    logic [31:0] second_rows;
+    logic [31:0] first_retries;
+    logic [31:0] second_retries;
+    int rows;
+    real lower;
+    real upper;
+    if ($value$plusargs("round_trip=%d", trip)) ;
+    if ($value$plusargs("bag_size=%d", range_bag_size)) ;
+    if ($value$plusargs("window=%d", window)) ;
+    if ($value$plusargs("settle=%d", settle)) ;
+    if ($value$plusargs("limit=%f", limit)) ;
+    if ($value$plusargs("read_limit=%d", read_limit)) ;
+    if (trip < 2 || range_bag_size < 1 || window < 1000) fail("range settings out of bounds");
+    if (settle < 0) settle = 4000 + 4 * trip;
+
+    // fixed round trip, back-to-back beats, consumer always ready
+    start_default();
+    round_trip = trip - 1;
+    round_trip_jitter = 0;
+    rsp_in_order = 1'b1;
+    reserved_noise = 0;
+
+    if (read_limit > 0) write_limit(read_limit);
+
+    range_feed = 1'b1;
+    fork
+      while (range_feed) begin
+        while (idx_queue.size() < 4 * range_bag_size + 32) queue_range_bag();
+        @(negedge clk);
+      end
+    join_none
+
+    // window
+    wait_cycles(settle);
+    parked_measure = 1'b1;
+    apb_read(RETRIES, first_retries);
+    first_call = cycle;
+    apb_read(ROWS_POOLED, first_rows);
+    first_return = cycle;
+    parked_max = 0;
+    range_counting = 1'b1;
+    wait_cycles(window);
+    if (idx_queue.size() == 0) fail("index stream ran dry inside the rate window");
+    second_call = cycle;
+    apb_read(ROWS_POOLED, second_rows);
+    second_return = cycle;
+    range_counting = 1'b0;
+    apb_read(RETRIES, second_retries);
+    parked_measure = 1'b0;
+    rows = int'(second_rows - first_rows);
+    if (rows <= 0) fail("no rows pooled inside the rate window");
+
+    // bounds with a cycle of margin at each sample
+    lower = real'(second_call - first_return - 2) / real'(rows);
+    upper = real'(second_return - first_call + 2) / real'(rows);
+    $display("range window: %0d rows, %0d to %0d cycles, round trip %0d to %0d (mean %0.1f), %0d retries, at most %0d rows parked",
+             rows, second_call - first_return - 2, second_return - first_call + 2, range_trip_min, range_trip_max,
+             range_trip_count > 0 ? real'(range_trip_sum) / real'(range_trip_count) : 0.0,
+             second_retries - first_retries, parked_max);
+    $display("range stalls: idx_ready low with an index offered %0.4f, rsp_ready low with a beat offered %0.4f",
+             real'(range_idx_stalls) / real'(range_cycles), real'(range_rsp_stalls) / real'(range_cycles));
+    $display("range L=%0d n=%0d lower %0.4f upper %0.4f retries %0d parked %0d", trip, range_bag_size, lower, upper,
+             second_retries - first_retries, parked_max);
+
+    // drain and counters
+    range_feed = 1'b0;
+    wait_drain(40000 + 20 * trip);
+    check_counters(0);
+    if (lower > limit)
+      fail($sformatf("range L=%0d n=%0d: at least %0.4f cycles a pooled row, over %0.3f", trip, range_bag_size,
+                     lower, limit));
+  endtask
+
   task automatic test_backpressure();
     start_default();
     round_trip = 200;
@@ -3549,6 +3689,7 @@
     if ($value$plusargs("period_ns=%f", period_ns)) ;
     if ($value$plusargs("seed=%d", seed)) ;
     if ($value$plusargs("test=%s", test_name)) ;
+    if ($value$plusargs("watchdog=%d", watchdog_cycles)) ;
     void'($urandom(seed));
     /* verilator unroll_disable */
     for (int t = 0; t < 16; t++) base_model[t] = '0;
@@ -3573,6 +3714,7 @@
       "workload": test_workload();
       "one_row_bags": test_one_row_bags();
       "round_trip_1000": test_round_trip_1000();
+      "range": test_range();
       "backpressure": test_backpressure();
       "set_full": test_set_full();
       "capacity": test_capacity();
