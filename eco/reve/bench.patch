--- a/tb/tdp_tb.sv
+++ b/tb/tdp_tb.sv
@@ -213,7 +213,7 @@
   config_event config_history[$];
   config_set staging;
   config_set committed;
-  bit [5:0] irq_enable = 0;
+  bit [6:0] irq_enable = 0;
 
   // expected register contents of the pixel domain
   int expect_exposures = 0;
@@ -813,6 +813,8 @@
   bit [11:0] read_address = 0;
   bit [31:0] read_data = 0;
   bit [1:0] read_response = 0;
+  longint read_window_first = 0;
+  longint read_window_last = 0;
 
   task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            input int order, output bit [1:0] response);
@@ -919,6 +921,7 @@
     end
     if (s_axil_arready && !axi_abort && cfg_rst_n) begin
       read_address_cycle = cycle + 1;
+      read_window_first = cycle - 1;
       cfg_step();
       s_axil_arvalid = 0;
       s_axil_rready = 1;
@@ -934,6 +937,7 @@
       if (s_axil_rvalid && !axi_abort && cfg_rst_n) begin
         read_data = s_axil_rdata;
         read_response = s_axil_rresp;
+        read_window_last = cycle - 1;
         cfg_step();
       end
     end
@@ -975,7 +979,7 @@
         if (strobe[0])
           expect_status &= ~data[5:0];
       ADDRESS_IRQ_ENABLE:
-        irq_enable = merge_bytes({26'd0, irq_enable}, data, strobe, 32'h3F);
+        irq_enable = merge_bytes({25'd0, irq_enable}, data, strobe, IRQ_ENABLE_MASK);
       ADDRESS_FILTER_COEF:
         staging.filter_coef = merge_bytes(staging.filter_coef, data, strobe, 32'h00FF_FFFF);
       ADDRESS_THRESHOLD:
@@ -1069,13 +1073,13 @@
       expect_register(ADDRESS_DROPPED, expect_dropped, {when, ": DROPPED"});
     expect_register(ADDRESS_TRACKS, (slot_count << 16) | linker.active_count(), {when, ": TRACKS"});
     read_register(ADDRESS_STATUS, status);
-    if (status[31:9] != 0 || status[7:6] != 0 || status[8]
+    if (status[31:9] != 0 || status[7] != 0 || !reset_event_read(status[6]) || status[8]
         || status[0] != expect_status[0] || status[1] != expect_status[1] || status[3] != expect_status[3]
         || status[4] != expect_status[4] || status[5] != expect_status[5]
         || (status_dropped_known && status[2] != expect_status[2]))
-      fail($sformatf("%s: STATUS read %08h, expected %02h", when, status, expect_status));
+      fail($sformatf("%s: STATUS read %08h, expected %02h and bit 6 %b", when, status, expect_status, reset_event.seen));
     repeat (3) cfg_step();
-    if (irq !== |(status[5:0] & irq_enable))
+    if (irq !== irq_term(status[6:0], irq_enable))
       fail($sformatf("%s: irq %b with STATUS %08h and IRQ_ENABLE %02h", when, irq, status, irq_enable));
 
     for (int p = 0; p < 2; p++) begin
@@ -1115,7 +1119,7 @@
     expect_register(ADDRESS_COMMITTED, committed.generation, {when, ": COMMITTED"});
     expect_register(ADDRESS_IRQ_ENABLE, irq_enable, {when, ": IRQ_ENABLE"});
     expect_register(ADDRESS_CONTROL, 0, {when, ": CONTROL"});
-    expect_register(ADDRESS_ID, 32'h5444_5002, {when, ": ID"});
+    expect_register(ADDRESS_ID, BLOCK_ID, {when, ": ID"});
   endtask
 
   // checks run in one process of their own, so that each call stays small
@@ -1152,11 +1156,15 @@
   end
 
   // resets, each pin driven half a cycle ahead of the edge that samples it
-  task automatic pixel_reset(int cycles);
-    @(negedge clk);
+  function automatic void enter_pixel_reset();
     rst_n = 0;
     stream_cut = 1;
     beat_queue.delete();
+  endfunction
+
+  task automatic pixel_reset(int cycles);
+    @(negedge clk);
+    enter_pixel_reset();
     repeat (cycles) @(negedge clk);
     rst_n = 1;
     #(period_ns / 8.0);
@@ -1172,8 +1180,7 @@
     config_history.push_back(change);
   endfunction
 
-  task automatic cfg_reset(int cfg_cycles);
-    cfg_step();
+  function automatic void enter_cfg_reset();
     cfg_rst_n = 0;
     axi_abort = 1;
     on_cfg_reset();
@@ -1182,6 +1189,11 @@
     s_axil_arvalid = 0;
     s_axil_bready = 0;
     s_axil_rready = 0;
+  endfunction
+
+  task automatic cfg_reset(int cfg_cycles);
+    cfg_step();
+    enter_cfg_reset();
     repeat (cfg_cycles) cfg_step();
     cfg_rst_n = 1;
     axi_abort = 0;
@@ -1198,6 +1210,86 @@
       fail("irq high while the register domain is in reset");
   end
 
+  // pixel_reset_seen against the model on every cfg_clk edge, and irq where bit 6 alone can raise it
+  reset_event_model reset_event;
+  longint seen_cycles[$];
+  bit seen_values[$];
+  bit pixel_reset_last = 0;
+  bit pixel_reset_first = 0;
+  bit register_reset_before = 0;
+  bit bvalid_before = 0;
+  bit irq_before = 0;
+  int irq_enable_age = 0;
+  longint bvalid_cycle = -1;
+  longint irq_rise_cycle = -1;
+  longint irq_fall_cycle = -1;
+
+  always @(posedge cfg_clk) begin
+    pixel_reset_last = !pixel_sync1;
+    pixel_reset_first = pixel_reset_late;
+    register_reset_before = !cfg_sync1;
+  end
+
+  always @(negedge clk) begin
+    bit clear;
+    bit expected_irq;
+    if (cfg_clk && reset_event != null) begin
+      clear = s_axil_bvalid && !bvalid_before && write_request && {write_address[11:2], 2'b00} == ADDRESS_STATUS
+              && clears_reset_event(write_data, write_strobe);
+      if (s_axil_bvalid && !bvalid_before)
+        bvalid_cycle = cycle;
+      bvalid_before = s_axil_bvalid;
+      expected_irq = irq_term({reset_event.seen, 6'd0}, irq_enable);
+      reset_event.cfg_edge(register_reset_before || !cfg_sync1, pixel_reset_last, pixel_reset_first, clear);
+      seen_cycles.push_back(cycle);
+      seen_values.push_back(reset_event.seen);
+      if (seen_cycles.size() > 4096) begin
+        void'(seen_cycles.pop_front());
+        void'(seen_values.pop_front());
+      end
+
+      if (irq && !irq_before)
+        irq_rise_cycle = cycle;
+      if (!irq && irq_before)
+        irq_fall_cycle = cycle;
+      irq_before = irq;
+      if (!cfg_rst_n || !cfg_sync0 || !cfg_sync1 || register_reset_before
+          || (write_request && write_address[11:2] == ADDRESS_IRQ_ENABLE[11:2]))
+        irq_enable_age = 0;
+      else if (irq_enable_age < 1000)
+        irq_enable_age++;
+      if (armed && irq_enable_age >= 2 && irq_enable[5:0] == 0 && irq !== expected_irq)
+        fail($sformatf("irq %b after a cfg_clk edge, expected %b from pixel_reset_seen and IRQ_ENABLE %02h", irq,
+                       expected_irq, irq_enable));
+    end
+  end
+
+  // bit 6 of the last STATUS read may come from any cfg_clk edge between the one before the address was taken and
+  // the last one before the data was, because the interface leaves that edge open
+  function automatic bit reset_event_read(bit value);
+    bit found;
+    found = 0;
+    foreach (seen_cycles[i])
+      if (seen_cycles[i] >= read_window_first && seen_cycles[i] <= read_window_last && seen_values[i] == value)
+        found = 1;
+    return found;
+  endfunction
+
+  task automatic read_status(output bit [31:0] data, input string what);
+    bit [1:0] response;
+    axi_read(ADDRESS_STATUS, data, response);
+    if (response != 0 || !reset_event_read(data[6]))
+      fail($sformatf("%s: STATUS read %08h response %0d, where the model gives bit 6 %b", what, data, response,
+                     reset_event.seen));
+  endtask
+
+  task automatic expect_status_word(bit [31:0] value, string what);
+    bit [31:0] data;
+    read_status(data, what);
+    if (data != value)
+      fail($sformatf("%s: STATUS read %08h, expected %08h", what, data, value));
+  endtask
+
   // stream and bus rules
   assert property (@(posedge clk) disable iff (!armed || !pixel_sync1 || pixel_reset_late)
                    trk_valid && !trk_ready |=> trk_valid && $stable(trk_data) && $stable(trk_last))
@@ -1214,23 +1306,43 @@
 
   // tests
 
+  // +pixel_release=N releases rst_n N clk cycles after cfg_rst_n, whose rise the next cfg_clk edge samples
   task automatic start_block();
     bit [31:0] data;
+    int pixel_release;
+    bit late_release;
+    late_release = $value$plusargs("pixel_release=%d", pixel_release);
+    if (!late_release)
+      pixel_release = 0;
+    if (pixel_release < 0 || pixel_release > 4)
+      fail($sformatf("pixel_release %0d outside 0 to 4", pixel_release));
     rst_n = 0;
     cfg_rst_n = 0;
     repeat (8) @(negedge clk);
+    if (cfg_clk)
+      fail("cfg_rst_n released in the wrong clk cycle");
     armed = 1;
-    rst_n = 1;
     cfg_rst_n = 1;
-    repeat (6) @(negedge clk);
+    repeat (pixel_release) @(negedge clk);
+    rst_n = 1;
+    repeat (6 - pixel_release) @(negedge clk);
     read_register(ADDRESS_TRACKS, data);
     slot_count = data[22:16];
     if (slot_count < 16 || slot_count > 64)
       fail($sformatf("TRACKS reads %08h", data));
     linker = new(slot_count);
+
+    // the register domain leaves reset at the third clk edge after cfg_rst_n rises, and pixel_reset_seen can first
+    // be set two edges later, by a reset in either clk cycle before that edge
+    if (late_release) begin
+      expect_status_word(pixel_release >= 2 ? 32'h40 : 32'h0,
+                         $sformatf("power-up with rst_n released %0d cycles after cfg_rst_n", pixel_release));
+      write_register(ADDRESS_STATUS, 32'h40);
+    end
   endtask
 
   bit border_after = 0;
+  bit reset_event_after = 0;
 
   task automatic finish(string figures = "");
     wait_idle();
@@ -1247,6 +1359,11 @@
       test_border();
       return;
     end
+    if (reset_event_after) begin
+      reset_event_after = 0;
+      test_reset_event();
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1316,9 +1433,12 @@
 
   // reads that the pixel domain answers while it is held in reset
   task automatic check_in_pixel_reset();
+    bit [31:0] data;
     while (pixel_sync1)
       bench_step();
-    expect_read(ADDRESS_STATUS, 32'h100, 0, "STATUS in pixel reset");
+    read_status(data, "STATUS in pixel reset");
+    if ((data & ~32'h40) != 32'h100)
+      fail($sformatf("STATUS in pixel reset: read %08h, expected 00000100 beside bit 6", data));
     expect_read(ADDRESS_EXPOSURES, 0, 0, "EXPOSURES in pixel reset");
     expect_read(ADDRESS_CANDIDATES, 0, 0, "CANDIDATES in pixel reset");
     expect_read(ADDRESS_TRACKS, slot_count << 16, 0, "TRACKS in pixel reset");
@@ -1397,7 +1517,7 @@
       end
     join
     cfg_step();
-    expect_read(ADDRESS_ID, 32'h5444_5002, 0, "ID in the first cycle after the register reset");
+    expect_read(ADDRESS_ID, BLOCK_ID, 0, "ID in the first cycle after the register reset");
     check_configuration("after a register reset");
     write_register(ADDRESS_THRESHOLD, 32'h0000_0300);
     write_register(ADDRESS_CONTROL, 1);
@@ -1481,7 +1601,7 @@
     check_registers("after reset");
     foreach (unmapped[i])
       expect_read(unmapped[i], 0, 0, "unmapped address");
-    expect_read(12'h003, 32'h5444_5002, 0, "ID with address bits 1:0 set");
+    expect_read(12'h003, BLOCK_ID, 0, "ID with address bits 1:0 set");
 
     // byte strobes in every order
     order = 0;
@@ -1549,7 +1669,7 @@
 
     // irq per status bit
     read_register(ADDRESS_STATUS, value);
-    for (int b = 0; b < 6; b++) begin
+    for (int b = 0; b < 7; b++) begin
       write_register(ADDRESS_IRQ_ENABLE, 32'(1 << b));
       repeat (3) cfg_step();
       if (irq !== value[b])
@@ -2213,11 +2333,208 @@
       total += expected_count[n];
     end
     expect_register(ADDRESS_CANDIDATES, total, "CANDIDATES after the border cases");
-    expect_register(ADDRESS_ID, 32'h5444_5002, "ID of revision B");
+    expect_register(ADDRESS_ID, BLOCK_ID, "ID after the border cases");
     check_registers("after the border cases");
     finish();
   endtask
 
+  // rst_n falls at the negedge after edge start and rises cycles negedges later, so the pixel domain is in reset from
+  // edge start + 2 to start + cycles + 2, and pixel_reset_seen sets at the first cfg_clk edge from start + 3 on
+  task automatic timed_pixel_reset(longint start, int cycles, output longint set_edge);
+    while (cycle < start)
+      @(negedge clk);
+    if (cycle != start)
+      fail($sformatf("pixel reset due after edge %0d, placed after edge %0d", start, cycle));
+    set_edge = cfg_clk ? start + 4 : start + 3;
+    enter_pixel_reset();
+    repeat (cycles) @(negedge clk);
+    rst_n = 1;
+  endtask
+
+  // start of a one-cycle reset whose cycle ends at a cfg_clk edge, or one clk cycle before one
+  function automatic longint one_cycle_start(bit ends_at_cfg_edge);
+    return cfg_clk == ends_at_cfg_edge ? cycle + 1 : cycle + 2;
+  endfunction
+
+  task automatic both_resets(int pixel_delay);
+    longint release_cycle;
+    cfg_step();
+    enter_pixel_reset();
+    enter_cfg_reset();
+    release_cycle = cycle + 8;
+    while (!rst_n || !cfg_rst_n) begin
+      @(negedge clk);
+      if (cycle == release_cycle) begin
+        cfg_rst_n = 1;
+        axi_abort = 0;
+      end
+      if (cycle == release_cycle + pixel_delay)
+        rst_n = 1;
+    end
+  endtask
+
+  task automatic expect_irq(bit value, string what);
+    repeat (3) cfg_step();
+    if (irq !== value)
+      fail($sformatf("%s: irq %b, expected %b", what, irq, value));
+  endtask
+
+  task automatic test_reset_event();
+    int delays[5] = '{-1, 0, 1, 2, 3};
+    int offsets[3] = '{-2, 0, 2};
+    longint set_edge;
+    longint write_start;
+    longint bvalid_expected;
+    longint reset_start;
+    int latency;
+
+    test_name = "reset_event";
+    ready_mode = READY_HIGH;
+    wait_idle();
+
+    // after both resets the bit reads as after power-up, set only if the pixel domain is in reset in a clk cycle that
+    // ends at the first cfg_clk edge after the register domain leaves reset, five clk edges after cfg_rst_n rises
+    foreach (delays[i]) begin
+      both_resets(delays[i]);
+      wait_cycles(16);
+      expect_status_word(delays[i] >= 2 ? 32'h40 : 32'h0,
+                         $sformatf("after both resets with rst_n released %0d cycles after cfg_rst_n", delays[i]));
+      write_register(ADDRESS_STATUS, 32'h40);
+    end
+    expect_register(ADDRESS_ID, BLOCK_ID, "ID");
+
+    // irq and read-back with the enable at 0 and at 1
+    timed_pixel_reset(cycle + 1, 4, set_edge);
+    wait_cycles(12);
+    expect_status_word(32'h40, "after a pixel reset");
+    expect_irq(0, "bit 6 set with IRQ_ENABLE 0");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h3F);
+    expect_irq(0, "bit 6 set with IRQ_ENABLE 3F");
+    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE after a write of FFFFFFFF");
+    expect_irq(1, "bit 6 set with IRQ_ENABLE 7F");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h40);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h40, "IRQ_ENABLE bit 6");
+    expect_irq(1, "bit 6 set with IRQ_ENABLE 40");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h40, "IRQ_ENABLE after a write without byte 0");
+
+    // a clear needs byte 0 and bit 6, and takes effect at the edge that raises bvalid
+    irq_fall_cycle = -1;
+    write_register(ADDRESS_STATUS, 32'h40, 4'b1110);
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFBF);
+    expect_status_word(32'h40, "after writes that do not clear bit 6");
+    if (irq_fall_cycle >= 0)
+      fail("irq fell after writes that do not clear bit 6");
+    write_register(ADDRESS_STATUS, 32'h40, 4'b0001);
+    wait_cycles(4);
+    if (irq_fall_cycle != bvalid_cycle + 2)
+      fail($sformatf("irq fell after edge %0d for a clear whose bvalid rose at edge %0d", irq_fall_cycle, bvalid_cycle));
+    expect_status_word(32'h0, "after a clear of bit 6");
+
+    // one-cycle pixel resets, ending at a cfg_clk edge and one clk cycle before, each with the full effect of a reset
+    for (int phase = 0; phase < 2; phase++) begin
+      queue_exposure();
+      queue_exposure();
+      wait_idle();
+      irq_rise_cycle = -1;
+      timed_pixel_reset(one_cycle_start(phase == 0), 1, set_edge);
+      wait_cycles(12);
+      if (irq_rise_cycle != set_edge + 2)
+        fail($sformatf("irq rose after edge %0d for a one-cycle reset due to set bit 6 at edge %0d", irq_rise_cycle,
+                       set_edge));
+      expect_status_word(32'h40, $sformatf("after a one-cycle pixel reset, phase %0d", phase));
+      check_registers($sformatf("after a one-cycle pixel reset, phase %0d", phase));
+      queue_exposure();
+      queue_exposure();
+      wait_idle();
+      check_registers($sformatf("after exposures that follow a one-cycle pixel reset, phase %0d", phase));
+      write_register(ADDRESS_STATUS, 32'h7F);
+      expect_status_word(32'h0, "after clearing every status bit");
+    end
+
+    // a long pixel reset sets the bit at its first cfg_clk edge and holds it against a clear during the reset
+    irq_rise_cycle = -1;
+    irq_fall_cycle = -1;
+    reset_start = cycle + 1;
+    fork
+      timed_pixel_reset(reset_start, 80, set_edge);
+      begin
+        wait_cycles(16);
+        expect_status_word(32'h140, "in a long pixel reset");
+        write_register(ADDRESS_STATUS, 32'h40);
+        expect_status_word(32'h140, "in a long pixel reset after a clear");
+        if (bvalid_cycle > reset_start + 82)
+          fail($sformatf("the clear in a long pixel reset came at edge %0d, after the reset ended at edge %0d",
+                         bvalid_cycle, reset_start + 82));
+      end
+    join
+    wait_cycles(12);
+    if (irq_rise_cycle != set_edge + 2 || irq_fall_cycle >= 0)
+      fail($sformatf("irq rose after edge %0d and fell after %0d for a long reset due to set bit 6 at edge %0d",
+                     irq_rise_cycle, irq_fall_cycle, set_edge));
+    expect_status_word(32'h40, "after a long pixel reset");
+
+    // rst_n alone keeps it, cfg_rst_n alone clears it
+    pixel_reset(6);
+    wait_cycles(12);
+    if (irq_fall_cycle >= 0)
+      fail("irq fell across a pixel reset with bit 6 set");
+    expect_status_word(32'h40, "after a pixel reset with bit 6 set");
+    cfg_reset(3);
+    cfg_step();
+    expect_status_word(32'h0, "in the first cycle after a register reset");
+    check_configuration("after a register reset");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h40);
+
+    // a clear meeting a one-cycle reset, set at the cfg_clk edge before the one that raises bvalid, at it and after it
+    cfg_step();
+    write_start = cycle + 8;
+    while (cycle < write_start)
+      @(negedge clk);
+    write_register(ADDRESS_STATUS, 32'h0);
+    latency = int'(bvalid_cycle - write_start);
+    for (int phase = 0; phase < 2; phase++)
+      foreach (offsets[i]) begin
+        pixel_reset(4);
+        wait_cycles(12);
+        expect_status_word(32'h40, "before a clear that meets a one-cycle reset");
+        irq_rise_cycle = -1;
+        irq_fall_cycle = -1;
+        cfg_step();
+        write_start = cycle + 8;
+        bvalid_expected = write_start + latency;
+        fork
+          begin
+            while (cycle < write_start)
+              @(negedge clk);
+            write_register(ADDRESS_STATUS, 32'h40);
+          end
+          timed_pixel_reset(bvalid_expected + offsets[i] - (phase == 0 ? 3 : 4), 1, set_edge);
+        join
+        if (bvalid_cycle != bvalid_expected || set_edge != bvalid_expected + offsets[i])
+          fail($sformatf("clear at edge %0d and set at edge %0d, where %0d and %0d were due", bvalid_cycle, set_edge,
+                         bvalid_expected, bvalid_expected + offsets[i]));
+        wait_cycles(12);
+        expect_status_word(offsets[i] >= 0 ? 32'h40 : 32'h0,
+                           $sformatf("after a clear with the set %0d edges from it, phase %0d", offsets[i], phase));
+        if (offsets[i] == 0 ? irq_fall_cycle >= 0 : irq_fall_cycle != bvalid_expected + 2)
+          fail($sformatf("irq fell after edge %0d for a clear at edge %0d and a set at edge %0d", irq_fall_cycle,
+                         bvalid_expected, set_edge));
+        if (offsets[i] > 0 && irq_rise_cycle != set_edge + 2)
+          fail($sformatf("irq rose after edge %0d for a set at edge %0d", irq_rise_cycle, set_edge));
+      end
+
+    write_register(ADDRESS_STATUS, 32'h40);
+    queue_gap(1);
+    queue_exposure();
+    queue_exposure();
+    wait_idle();
+    check_registers("after the pixel reset event cases");
+    check_configuration("after the pixel reset event cases");
+    finish();
+  endtask
+
   task automatic test_random();
     config_set set;
     int exposure_count;
@@ -2256,6 +2573,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     border_after = $test$plusargs("border") && test_name != "border";
+    reset_event_after = $test$plusargs("reset_event") && test_name != "reset_event";
     chance = new(seed);
     world = new(chance);
     if (self_test() != 0)
@@ -2263,6 +2581,7 @@
 
     pixels = new;
     linker = new(MAX_SLOTS);
+    reset_event = new;
     staging = default_config();
     committed = default_config();
     begin
@@ -2297,6 +2616,7 @@
       "compander": test_compander();
       "throughput": test_throughput();
       "border": test_border();
+      "reset_event": test_reset_event();
       default: fail({"unknown test ", test_name});
     endcase
   end
