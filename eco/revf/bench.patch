--- a/tb/tdp_tb.sv
+++ b/tb/tdp_tb.sv
@@ -182,6 +182,10 @@
     $finish;
   endfunction
 
+  // counted by the macro model below
+  int macro_instances = 0;
+  int history_macros = 0;
+
   // reference model state
   pixel_model pixels;
   linker_model linker;
@@ -250,6 +254,8 @@
   int closing_active[int];
   int closing_detected[int];
   string closing_positions[int];
+  string closing_seeded[int];
+  string closing_exits[int];
 
   // scene
   typedef struct {
@@ -702,6 +708,11 @@
     for (int i = 0; i < kept; i++)
       closing_positions[number] = {closing_positions[number], i == 0 ? "" : " ",
                                    $sformatf("(%0d,%0d)", record_candidates[2*i][13:8], record_candidates[2*i][19:14])};
+    closing_seeded[number] = "";
+    for (int i = 0; i < kept; i++)
+      if (record_candidates[2*i][27:26] == 1)
+        closing_seeded[number] = {closing_seeded[number], closing_seeded[number] == "" ? "" : " ",
+                                  $sformatf("%0d", record_candidates[2*i][25:20])};
 
     for (int j = 0; j <= merges; j++)
       linker.end_step(number + j, set, ends);
@@ -715,6 +726,11 @@
                        show_end(record_ends[i], record_ends[i+1], record_ends[i+2])));
     end
     ends_checked += ends.size() / 3;
+    closing_exits[number] = "";
+    for (int i = 0; i < record_ends.size(); i += 3)
+      if (record_ends[i][27])
+        closing_exits[number] = {closing_exits[number], closing_exits[number] == "" ? "" : " ",
+                                 $sformatf("%0d", record_ends[i][25:20])};
     for (int i = 0; i < ends.size(); i += 3) begin
       end_reason_count[ends[i][27]]++;
       if (ends[i+2][7:0] == 8'h7F || ends[i+2][7:0] == 8'h80 || ends[i+2][15:8] == 8'h7F || ends[i+2][15:8] == 8'h80)
@@ -1343,6 +1359,8 @@
 
   bit border_after = 0;
   bit reset_event_after = 0;
+  bit history_collision_after = 0;
+  bit tracks_step_after = 0;
 
   task automatic finish(string figures = "");
     wait_idle();
@@ -1364,6 +1382,16 @@
       test_reset_event();
       return;
     end
+    if (history_collision_after) begin
+      history_collision_after = 0;
+      test_history_collision();
+      return;
+    end
+    if (tracks_step_after) begin
+      tracks_step_after = 0;
+      test_tracks_step();
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2535,6 +2563,188 @@
     finish();
   endtask
 
+  function automatic void level_exposure(ref bit [95:0] data[BEATS], input int code);
+    foreach (data[b])
+      data[b] = {LANES{12'(code)}};
+  endfunction
+
+  function automatic void put_pixel(ref bit [95:0] data[BEATS], input int x, input int y, input int code);
+    data[beat_of(x, y)][12 * (x % 8) +: 12] = 12'(code);
+  endfunction
+
+  // two sources, each a pixel of 2000 in row 0 above one of 3000 in row 1, whose candidate in row 1 takes its F from
+  // the history words of row 0
+  function automatic void edge_sources(ref bit [95:0] data[BEATS], input int first, input int second);
+    level_exposure(data, 1000);
+    put_pixel(data, first, 0, 2000);
+    put_pixel(data, first, 1, 3000);
+    put_pixel(data, second, 0, 2000);
+    put_pixel(data, second, 1, 3000);
+  endfunction
+
+  // a px_sof in place of beat 2, and another two cycles after a one-beat exposure, so that the exposure it starts reads
+  // words 0 and 1 (word 0 alone after the one-beat exposure) at the edges that write them
+  task automatic test_history_collision();
+    bit [95:0] data[BEATS];
+    int lit[2] = '{4, 7};
+    string expected[2] = '{"(4,1) (11,1)", "(3,1) (10,1)"};
+
+    test_name = "history_collision";
+    ready_mode = READY_HIGH;
+    pixel_reset(6);
+    queue_gap(1);
+    configure(make_config(32'h0004_0810, 32'h0000_0400, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
+
+    // exposures 0 to 2: the fill and two whole exposures of the background
+    level_exposure(data, 1000);
+    for (int k = 0; k < 3; k++)
+      queue_data(data);
+
+    // exposure 3 ends early at beat 2, where exposure 4 starts
+    queue_data(data, 2);
+    edge_sources(data, 4, 11);
+    queue_data(data);
+    level_exposure(data, 1000);
+    queue_data(data);
+
+    // exposure 6 has one beat, and exposure 7 starts two cycles after it
+    queue_data(data, 1, 1);
+    edge_sources(data, 3, 10);
+    queue_data(data);
+    level_exposure(data, 1000);
+    queue_data(data);
+    wait_idle();
+    check_registers("after the history collisions");
+
+    if (macro_instances != 9 || history_macros != 8)
+      fail($sformatf("%0d macros use the bench's model, %0d of them history macros, where 9 and 8 were due",
+                     macro_instances, history_macros));
+    if (exposures.size() != 9)
+      fail($sformatf("%0d exposures after the history collisions, where 9 were due", exposures.size()));
+    else if (exposures[3].beats != 2 || exposures[6].beats != 1 || exposures[4].fill || exposures[7].fill)
+      fail($sformatf("%0d beats in exposure 3 and %0d in exposure 6, fill %b in exposure 4 and %b in exposure 7",
+                     exposures[3].beats, exposures[6].beats, exposures[4].fill, exposures[7].fill));
+    foreach (lit[i])
+      if (closing_positions[lit[i]] != expected[i] || closing_detected[lit[i]] != 2)
+        fail($sformatf("exposure %0d: candidate reports at [%s], expected [%s]", lit[i], closing_positions[lit[i]],
+                       expected[i]));
+    finish();
+  endtask
+
+  // TRACKS on every cfg_clk edge that the handshakes allow, from now until the closing report of exposure last
+  task automatic poll_tracks(int last, ref bit [31:0] values[$], output int longest);
+    bit taken;
+    bit waiting;
+    int waited;
+    cfg_step();
+    s_axil_araddr = ADDRESS_TRACKS;
+    s_axil_arprot = 0;
+    s_axil_arvalid = 1;
+    s_axil_rready = 1;
+    waiting = 0;
+    waited = 0;
+    longest = 0;
+    while (s_axil_arvalid || waiting) begin
+      settle();
+      if (s_axil_rvalid) begin
+        if (s_axil_rresp != 0)
+          fail($sformatf("read of TRACKS answered %0d", s_axil_rresp));
+        values.push_back(s_axil_rdata);
+        waiting = 0;
+        waited = 0;
+      end
+      taken = s_axil_arvalid && s_axil_arready;
+      if (taken)
+        waiting = 1;
+      waited++;
+      if (waited > longest)
+        longest = waited;
+      if (waited > 400)
+        fail("TRACKS read back to back stalled");
+      cfg_step();
+      if (taken && expected_record > last)
+        s_axil_arvalid = 0;
+    end
+    s_axil_rready = 0;
+  endtask
+
+  // slot 2 leaves the window in the end step that makes slot 3 active
+  // the reads of TRACKS come three cfg_clk cycles apart, so the passes start them on each of three cfg_clk edges, and
+  // every other pass has a gap of one cycle before exposure 4, which moves its end step to the other clk cycle of a
+  // cfg_clk period
+  task automatic test_tracks_step();
+    bit [95:0] data[BEATS];
+    bit [31:0] values[$];
+    bit [31:0] first_wrong;
+    longint first_read;
+    longint last_beat;
+    int longest;
+    int wrong;
+
+    test_name = "tracks_step";
+    ready_mode = READY_HIGH;
+    for (int pass = 0; pass < 6; pass++) begin
+      pixel_reset(6);
+      queue_gap(1);
+      configure(make_config(32'h0002_0410, 32'h0000_0400, 32'h0000_0010, 32'h0000_1721, 32'h0000_0103));
+
+      // exposure 0 is the fill, then tracks A and B move right by 1 and X by 3, with a lone source in exposure 3
+      level_exposure(data, 1000);
+      queue_data(data);
+      for (int k = 0; k < 3; k++) begin
+        level_exposure(data, 1000);
+        put_pixel(data, 10 + k, 10, 3000);
+        put_pixel(data, 20 + k, 30, 3000);
+        put_pixel(data, 53 + 3 * k, 50, 3000);
+        if (k == 2)
+          put_pixel(data, 30, 58, 3000);
+        queue_data(data, BEATS, k == 2 ? pass % 2 : 0);
+      end
+
+      // exposure 4: A and B matched, X predicted at 65, and a pair with the lone source seeds slot 3
+      level_exposure(data, 1000);
+      put_pixel(data, 13, 10, 3000);
+      put_pixel(data, 23, 30, 3000);
+      put_pixel(data, 31, 58, 3000);
+      queue_data(data);
+
+      // TRACKS from the closing report of exposure 3 to that of exposure 4
+      while (expected_record < 4) begin
+        bench_step();
+        if (exposures.size() == 5 && cycle > exposures[4].start + 2000)
+          fail("no closing report for exposure 3");
+      end
+      repeat (pass / 2) cfg_step();
+      first_read = cycle;
+      values.delete();
+      poll_tracks(4, values, longest);
+      wait_idle();
+      check_registers($sformatf("after the end step of exposure 4, pass %0d", pass));
+
+      last_beat = exposures[4].start + BEATS - 1;
+      if (first_read >= last_beat || longest > 3)
+        fail($sformatf("pass %0d: TRACKS read from cycle %0d, up to %0d cfg_clk cycles apart, with the last beat at cycle %0d",
+                       pass, first_read, longest, last_beat));
+      wrong = 0;
+      first_wrong = 0;
+      foreach (values[i])
+        if (values[i] != ((slot_count << 16) | 3)) begin
+          if (wrong == 0)
+            first_wrong = values[i];
+          wrong++;
+        end
+      $display("pass %0d: %0d reads of TRACKS across the end step of exposure 4", pass, values.size());
+      if (wrong != 0)
+        fail($sformatf("pass %0d: %0d of %0d reads of TRACKS across the end step of exposure 4 gave other than 3 tracks, the first %08h",
+                       pass, wrong, values.size(), first_wrong));
+      if (closing_seeded[2] != "0 1 2" || closing_active[3] != 3 || closing_exits[4] != "2" || closing_seeded[4] != "3"
+          || closing_active[4] != 3)
+        fail($sformatf("pass %0d: slots [%s] seeded in exposure 2 and [%s] in exposure 4, [%s] left the window, %0d and %0d tracks",
+                       pass, closing_seeded[2], closing_seeded[4], closing_exits[4], closing_active[3], closing_active[4]));
+    end
+    finish();
+  endtask
+
   task automatic test_random();
     config_set set;
     int exposure_count;
@@ -2574,6 +2784,8 @@
       seed = 1;
     border_after = $test$plusargs("border") && test_name != "border";
     reset_event_after = $test$plusargs("reset_event") && test_name != "reset_event";
+    history_collision_after = $test$plusargs("history_collision") && test_name != "history_collision";
+    tracks_step_after = $test$plusargs("tracks_step") && test_name != "tracks_step";
     chance = new(seed);
     world = new(chance);
     if (self_test() != 0)
@@ -2617,6 +2829,8 @@
       "throughput": test_throughput();
       "border": test_border();
       "reset_event": test_reset_event();
+      "history_collision": test_history_collision();
+      "tracks_step": test_tracks_step();
       default: fail({"unknown test ", test_name});
     endcase
   end
@@ -2628,3 +2842,74 @@
   end
 
 endmodule
+
+// the bench models the macro itself, since sign-off refuses a bind into the design
+// ports and timing follow the kit's model, and a read of the word that port 0 writes at the same edge returns X
+// only the history macros, known by their single-byte writes outside the fill, must never make that read, because the
+// link store forwards the written word in its place
+module sky130_sram_2kbyte_1rw1r_32x512_8 (
+  input clk0,
+  input csb0,
+  input web0,
+  input [3:0] wmask0,
+  input [8:0] addr0,
+  input [31:0] din0,
+  output logic [31:0] dout0,
+  input clk1,
+  input csb1,
+  input [8:0] addr1,
+  output logic [31:0] dout1
+);
+  logic [31:0] memory[512];
+  logic write_enable;
+  logic port0_read;
+  logic [3:0] write_mask;
+  logic [8:0] address0;
+  logic [31:0] write_data;
+  logic read_enable;
+  logic [8:0] address1;
+  bit history = 0;
+
+  initial
+    tdp_tb.macro_instances++;
+
+  always @(posedge clk0) begin
+    write_enable = !csb0 && !web0;
+    port0_read = !csb0 && web0;
+    write_mask = wmask0;
+    address0 = addr0;
+    write_data = din0;
+    #1 dout0 = 'x;
+  end
+
+  always @(posedge clk1) begin
+    read_enable = !csb1;
+    address1 = addr1;
+    #1 dout1 = 'x;
+  end
+
+  always @(negedge clk0) begin
+    if (write_enable === 1'b1) begin
+      if (!history && tdp_tb.armed && $onehot(write_mask)) begin
+        history = 1;
+        tdp_tb.history_macros++;
+      end
+      for (int b = 0; b < 4; b++)
+        if (write_mask[b])
+          memory[address0][8*b +: 8] = write_data[8*b +: 8];
+    end
+    if (port0_read === 1'b1)
+      dout0 <= #3 memory[address0];
+  end
+
+  always @(negedge clk1)
+    if (read_enable === 1'b1) begin
+      if (write_enable === 1'b1 && address0 == address1) begin
+        if (history && tdp_tb.armed)
+          tdp_tb.fail($sformatf("history macro %m reads word %0d on port 1 at the edge that port 0 writes it", address1));
+        dout1 <= #3 'x;
+      end else begin
+        dout1 <= #3 memory[address1];
+      end
+    end
+endmodule
