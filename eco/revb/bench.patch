--- a/tb/tdp_tb.sv
+++ b/tb/tdp_tb.sv
@@ -248,6 +248,8 @@
   int closing_no_free[int];
   int closing_dropped[int];
   int closing_active[int];
+  int closing_detected[int];
+  string closing_positions[int];
 
   // scene
   typedef struct {
@@ -696,6 +698,10 @@
     candidates_checked += kept;
     for (int i = 0; i < kept; i++)
       outcome_count[record_candidates[2*i][27:26]]++;
+    closing_positions[number] = "";
+    for (int i = 0; i < kept; i++)
+      closing_positions[number] = {closing_positions[number], i == 0 ? "" : " ",
+                                   $sformatf("(%0d,%0d)", record_candidates[2*i][13:8], record_candidates[2*i][19:14])};
 
     for (int j = 0; j <= merges; j++)
       linker.end_step(number + j, set, ends);
@@ -772,6 +778,7 @@
     closing_no_free[number] = linker.no_free_slot;
     closing_dropped[number] = closing[1][11:0];
     closing_active[number] = closing[4][6:0];
+    closing_detected[number] = closing[1][27:16];
     expected_record = number + merges + 1;
     records_checked++;
     record_candidates.delete();
@@ -1108,7 +1115,7 @@
     expect_register(ADDRESS_COMMITTED, committed.generation, {when, ": COMMITTED"});
     expect_register(ADDRESS_IRQ_ENABLE, irq_enable, {when, ": IRQ_ENABLE"});
     expect_register(ADDRESS_CONTROL, 0, {when, ": CONTROL"});
-    expect_register(ADDRESS_ID, 32'h5444_5001, {when, ": ID"});
+    expect_register(ADDRESS_ID, 32'h5444_5002, {when, ": ID"});
   endtask
 
   // checks run in one process of their own, so that each call stays small
@@ -1223,6 +1230,8 @@
     linker = new(slot_count);
   endtask
 
+  bit border_after = 0;
+
   task automatic finish(string figures = "");
     wait_idle();
     if (figures != "")
@@ -1231,6 +1240,13 @@
     $display("checked %0d records, %0d candidate reports (outcomes %0d %0d %0d %0d), %0d track end reports (reasons %0d %0d), %0d merges",
              records_checked, candidates_checked, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3],
              ends_checked, end_reason_count[0], end_reason_count[1], total_merges);
+
+    // the border cases can close another test's run, because sign-off takes twelve runs at most
+    if (border_after) begin
+      border_after = 0;
+      test_border();
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1381,7 +1397,7 @@
       end
     join
     cfg_step();
-    expect_read(ADDRESS_ID, 32'h5444_5001, 0, "ID in the first cycle after the register reset");
+    expect_read(ADDRESS_ID, 32'h5444_5002, 0, "ID in the first cycle after the register reset");
     check_configuration("after a register reset");
     write_register(ADDRESS_THRESHOLD, 32'h0000_0300);
     write_register(ADDRESS_CONTROL, 1);
@@ -1465,7 +1481,7 @@
     check_registers("after reset");
     foreach (unmapped[i])
       expect_read(unmapped[i], 0, 0, "unmapped address");
-    expect_read(12'h003, 32'h5444_5001, 0, "ID with address bits 1:0 set");
+    expect_read(12'h003, 32'h5444_5002, 0, "ID with address bits 1:0 set");
 
     // byte strobes in every order
     order = 0;
@@ -2036,13 +2052,13 @@
     world.noise = 8;
     configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
 
-    // sixteen tracks reach row 1 two to a beat, and sixteen new sources follow one to a beat
+    // sixteen tracks reach row 1 two to a beat, and sixteen new sources follow one to a beat, clear of the ring
     burst = 5;
     for (int j = 0; j < 16; j++)
       world.add_source(1 + 4 * j, 9, 0, -32, 2600, 0, 1, burst);
     for (int j = 0; j < 8; j++) begin
       world.add_source(3 + 8 * j, 2, 0, 0, 2500, 0, burst, burst);
-      world.add_source(7 + 8 * j, 3, 0, 0, 2500, 0, burst, burst);
+      world.add_source(6 + 8 * j, 3, 0, 0, 2500, 0, burst, burst);
     end
     for (int k = 0; k < burst + 4; k++)
       queue_exposure();
@@ -2063,6 +2079,145 @@
     finish();
   endtask
 
+  // pixel code whose sample lies the given residual above the sample of code 400
+  function automatic int border_code(int residual);
+    for (int code = 0; code < 4096; code++)
+      if (compand(code) == compand(400) + residual)
+        return code;
+    fail($sformatf("no pixel code gives a residual of %0d", residual));
+    return 0;
+  endfunction
+
+  function automatic void flat_exposure(ref bit [95:0] data[BEATS]);
+    foreach (data[b])
+      data[b] = {LANES{12'd400}};
+  endfunction
+
+  function automatic void put_spot(ref bit [95:0] data[BEATS], input int x, input int y, input int residual);
+    data[beat_of(x, y)][12 * (x % 8) +: 12] = 12'(border_code(residual));
+  endfunction
+
+  // a pixel next to the ring and the ring pixel beside it, on each side: west in row offset, east in row offset + 20,
+  // north in column offset and south in column offset + 20
+  function automatic void ring_pairs(ref bit [95:0] data[BEATS], input int offset, input int inner, input int ring);
+    put_spot(data, 1, offset, inner);
+    put_spot(data, 0, offset, ring);
+    put_spot(data, 62, offset + 20, inner);
+    put_spot(data, 63, offset + 20, ring);
+    put_spot(data, offset, 1, inner);
+    put_spot(data, offset, 0, ring);
+    put_spot(data, offset + 20, 62, inner);
+    put_spot(data, offset + 20, 63, ring);
+  endfunction
+
+  // ring pixels are never candidates, but their F still takes part in the local-maximum test
+  // with c 16, e 8 and k 4, lone residuals A next to the ring and B on the ring beside it give F 16A + 8B and 16B + 8A
+  // every pixel is lit at most once, so each residual is the spot's sample less 80, the sample of the background
+  task automatic test_border();
+    bit [95:0] data[BEATS];
+    int expected_count[10];
+    string expected_positions[10];
+    int rows[3] = '{1, 31, 62};
+    int total;
+
+    test_name = "border";
+    ready_mode = READY_HIGH;
+    fork
+      pixel_reset(6);
+      cfg_reset(3);
+    join
+    queue_gap(1);
+    cfg_step();
+    configure(make_config(32'h0004_0810, 32'h0000_0400, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
+
+    // exposure 0 fills the history with code 400
+    flat_exposure(data);
+    queue_data(data);
+    expected_count[0] = 0;
+    expected_positions[0] = "";
+
+    // exposure 1: residual 100 (F 1600) on each edge and in each corner, no candidate
+    flat_exposure(data);
+    put_spot(data, 0, 12, 100);
+    put_spot(data, 63, 52, 100);
+    put_spot(data, 52, 0, 100);
+    put_spot(data, 12, 63, 100);
+    put_spot(data, 0, 0, 100);
+    put_spot(data, 63, 0, 100);
+    put_spot(data, 0, 63, 100);
+    put_spot(data, 63, 63, 100);
+    queue_data(data);
+    expected_count[1] = 0;
+    expected_positions[1] = "";
+
+    // exposure 2: a dimmer ring neighbour, A 100 and B 40 (F 1920 inside, 1440 on the ring), one candidate a side
+    flat_exposure(data);
+    ring_pairs(data, 20, 100, 40);
+    queue_data(data);
+    expected_count[2] = 4;
+    expected_positions[2] = "(20,1) (1,20) (62,40) (40,62)";
+
+    // exposure 3: a brighter ring neighbour, A 70 and B 100 (F 1920 inside, 2160 on the ring), no candidate, because
+    // the ring pixel suppresses its neighbour and is no candidate itself, where 16A alone would pass the threshold
+    flat_exposure(data);
+    ring_pairs(data, 24, 70, 100);
+    queue_data(data);
+    expected_count[3] = 0;
+    expected_positions[3] = "";
+
+    // exposure 4: an equal ring neighbour, A = B = 80, since the two F differ by 8(A - B), both 1920
+    // the ring pixel is an earlier neighbour on the west and north sides, which F must exceed, and a later one on the
+    // east and south, which F need only equal, so only the east and south sides give a candidate
+    flat_exposure(data);
+    ring_pairs(data, 28, 80, 80);
+    queue_data(data);
+    expected_count[4] = 2;
+    expected_positions[4] = "(62,48) (48,62)";
+
+    // exposures 5 to 8: a spot of residual 100 enters through column 0 along row 34, one pixel an exposure, and another
+    // leaves through row 63 along column 34, each a candidate in every exposure but the one on the ring
+    for (int step = 0; step < 4; step++) begin
+      flat_exposure(data);
+      put_spot(data, step, 34, 100);
+      if (step < 3)
+        put_spot(data, 34, 61 + step, 100);
+      queue_data(data);
+    end
+    expected_count[5] = 1;
+    expected_positions[5] = "(34,61)";
+    expected_count[6] = 2;
+    expected_positions[6] = "(1,34) (34,62)";
+    expected_count[7] = 1;
+    expected_positions[7] = "(2,34)";
+    expected_count[8] = 1;
+    expected_positions[8] = "(3,34)";
+
+    // exposure 9: residual 100 in lane 7 of the first group and lane 0 of the last, off the ring, each a candidate
+    flat_exposure(data);
+    foreach (rows[i]) begin
+      put_spot(data, 7, rows[i], 100);
+      put_spot(data, 56, rows[i], 100);
+    end
+    queue_data(data);
+    expected_count[9] = 6;
+    expected_positions[9] = "(7,1) (56,1) (7,31) (56,31) (7,62) (56,62)";
+    wait_idle();
+
+    // reports and closing counts against the cases, beside the model
+    total = 0;
+    for (int n = 0; n < 10; n++) begin
+      if (!closing_kept.exists(n) || closing_kept[n] != expected_count[n] || closing_detected[n] != expected_count[n]
+          || closing_positions[n] != expected_positions[n])
+        fail($sformatf("border exposure %0d: %0d candidate reports at [%s] and %0d detected, expected %0d at [%s]",
+                       n, closing_kept[n], closing_positions[n], closing_detected[n], expected_count[n], expected_positions[n]));
+      total += expected_count[n];
+    end
+    expect_register(ADDRESS_CANDIDATES, total, "CANDIDATES after the border cases");
+    expect_register(ADDRESS_ID, 32'h5444_5002, "ID of revision B");
+    check_registers("after the border cases");
+    finish();
+  endtask
+
   task automatic test_random();
     config_set set;
     int exposure_count;
@@ -2100,6 +2255,7 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    border_after = $test$plusargs("border") && test_name != "border";
     chance = new(seed);
     world = new(chance);
     if (self_test() != 0)
@@ -2140,6 +2296,7 @@
       "random": test_random();
       "compander": test_compander();
       "throughput": test_throughput();
+      "border": test_border();
       default: fail({"unknown test ", test_name});
     endcase
   end
