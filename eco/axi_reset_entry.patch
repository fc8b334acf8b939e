diff --git a/model/htf_model_pkg.sv b/model/htf_model_pkg.sv
index 216c25e..c896633 100644
--- a/model/htf_model_pkg.sv
+++ b/model/htf_model_pkg.sv
@@ -200,13 +200,19 @@ package htf_model_pkg;
     return word;
   endfunction
 
+  // edge after a reset input falls at which its domain takes the reset values (Interface, Resets)
+  localparam int CORE_RESET_EDGE = 3;
+  localparam int AXI_RESET_EDGE = 2;
+
   // a reset input through the synchronizer of its own domain, sampled once a rising edge of that clock.
-  // the domain takes its reset values at every edge two to four edges after one that saw the input low,
-  // which is the third edge after a fall through the fourth after the rise.
+  // the domain takes its reset values at every edge entry_edge - 1 to entry_edge + 1 edges after one that
+  // saw the input low, which is the entry edge after a fall through edge entry_edge + 1 after the rise.
   class htf_reset_replica;
     logic [7:0] low;
+    int entry_edge;
 
-    function new();
+    function new(int entry_edge);
+      this.entry_edge = entry_edge;
       low = '0;
     endfunction
 
@@ -214,9 +220,9 @@ package htf_model_pkg;
       low = {low[6:0], input_low};
     endfunction
 
-    // in reset at the edge offset edges after the last sampled one, for offsets -3 to 2
+    // in reset at the edge offset edges after the last sampled one, for offsets entry_edge - 6 to entry_edge - 1
     function bit in_reset(int offset = 0);
-      for (int back = 2; back <= 4; back++) begin
+      for (int back = entry_edge - 1; back <= entry_edge + 1; back++) begin
         if (low[back - offset]) return 1'b1;
       end
       return 1'b0;
@@ -227,9 +233,12 @@ package htf_model_pkg;
       return in_reset(1);
     endfunction
 
-    // neither of the next two edges is in reset, whatever the input does now
+    // no edge after the last sampled one is in reset on the samples taken so far
     function bit settled();
-      return low[3:0] == '0;
+      for (int back = 0; back <= entry_edge; back++) begin
+        if (low[back]) return 1'b0;
+      end
+      return 1'b1;
     endfunction
   endclass
 
diff --git a/rtl/htf_reset_sync.sv b/rtl/htf_reset_sync.sv
index f275427..70e87b5 100644
--- a/rtl/htf_reset_sync.sv
+++ b/rtl/htf_reset_sync.sv
@@ -1,4 +1,6 @@
-module htf_reset_sync (
+module htf_reset_sync #(
+  parameter int CLOCKED_STAGES = 2
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -22,7 +24,7 @@ module htf_reset_sync (
     end
   end
 
-  // assertion: the cleared stage falls at any time in the cycle, so two clocked
+  // assertion: the cleared stage falls at any time in the cycle, so clocked
   // stages take it again, and the domain's registers all see the reset from one edge
   always_ff @(posedge clk) begin
     stage3_n <= stage2_n;
@@ -32,6 +34,6 @@ module htf_reset_sync (
   assign rst_sampled_n = stage3_n;
 
   // scan controls the core directly, so the synchronized reset stays off in test mode
-  assign rst_out_n = stage4_n | test_mode;
+  assign rst_out_n = (CLOCKED_STAGES == 1 ? stage3_n : stage4_n) | test_mode;
 
 endmodule
diff --git a/rtl/htf_sector.sv b/rtl/htf_sector.sv
index ed442e0..24785c2 100644
--- a/rtl/htf_sector.sv
+++ b/rtl/htf_sector.sv
@@ -148,7 +148,12 @@ module htf_sector #(
     .rst_out_n    (core_rst_n)
   );
 
-  htf_reset_sync u_axi_reset_sync (
+  // one clocked stage, so that the slave's valids are low before the shortest
+  // AXI reset ends. The stage samples an asynchronous fall, and the rest of the
+  // axi_clk period is left for it to settle before the registers take it.
+  htf_reset_sync #(
+    .CLOCKED_STAGES(1)
+  ) u_axi_reset_sync (
     .clk          (axi_clk),
     .rst_in_n     (axi_rst_n),
     .test_mode    (test_mode),
diff --git a/tb/htf_tb.sv b/tb/htf_tb.sv
index 746527e..7462624 100644
--- a/tb/htf_tb.sv
+++ b/tb/htf_tb.sv
@@ -110,6 +110,7 @@ module htf_tb;
   bit axi_reset_entered;
   int abandoned_writes;
   int abandoned_reads;
+  bit responses_held;
 
   // handshake records for the masters
   int write_handshakes;
@@ -616,14 +617,14 @@ module htf_tb;
     while (next_edge() < target) tick();
   endtask
 
-  // transfers go on until the slave's readies fall at the second edge after the fall
+  // transfers go on until the slave's readies fall at the first edge after the fall
   task automatic assert_axi_reset();
     axi_rst_n <= 1'b0;
   endtask
 
-  // a transfer with no handshake by the second axi_clk edge after the fall is abandoned, and the
+  // a transfer with no handshake by the first axi_clk edge after the fall is abandoned, and the
   // master then drives no valid. the readies of the master return once the slave is in reset, so
-  // that a response held back at the third edge is seen to be dropped.
+  // that a response held back at the second edge is seen to be dropped, unless a test holds them.
   always @(negedge clk) begin
     if (!finished && axi_sync != null) begin
       if (axi_sync.asserted() && !axi_reset_ahead) begin
@@ -632,7 +633,7 @@ module htf_tb;
         s_axi_wvalid <= 1'b0;
         s_axi_arvalid <= 1'b0;
       end
-      if (axi_in_reset && !axi_reset_entered) begin
+      if (axi_in_reset && !axi_reset_entered && !responses_held) begin
         s_axi_bready <= 1'b1;
         s_axi_rready <= 1'b1;
         bready_hold = 0;
@@ -1742,8 +1743,130 @@ module htf_tb;
     tick();
   endtask
 
-  // transfers at the first and second axi_clk edge after axi_rst_n falls, and a sync before or at
-  // the third, where the configuration registers take their reset values
+  // a write and a read response held by the master, their handshakes write_lag and read_lag axi_clk
+  // edges before an AXI reset of the minimum length (a lag of 0 leaves the channel idle). the reset
+  // falls phase_ps after an axi_clk edge. a master samples both valids at every axi_clk edge: high at
+  // the first two after the fall, low from the third to the first after the reset ends. a valid seen
+  // at an edge is reported at the falling clk edge after it, so that the cycle count is the edge's.
+  task automatic held_response_reset(int phase_ps, int write_lag, int read_lag, output bit kept_any);
+    longint last_before;
+    longint write_edge;
+    longint read_edge;
+    realtime axi_period;
+    string label;
+    int after_fall;
+    int after_rise;
+    string kept;
+    string lost;
+
+    kept_any = 1'b0;
+    axi_period = 2 * (high_time + low_time);
+    settle_axi();
+    idle(2);
+    last_before = next_axi_edge() + 8;
+    write_edge = last_before - 2 * (write_lag - 1);
+    read_edge = last_before - 2 * (read_lag - 1);
+    label = $sformatf("write %0d and read %0d axi_clk edges before a fall %0d ps after an edge", write_lag, read_lag, phase_ps);
+    responses_held = 1'b1;
+
+    fork
+      begin
+        while (next_edge() <= last_before + 1) begin
+          if (write_lag > 0 && next_edge() == write_edge - write_latency) begin
+            s_axi_awaddr <= 12'(ADDR_BEND_SCALE + 4 * (phase_ps % NUM_LAYERS));
+            s_axi_wdata <= 32'($urandom_range(1023));
+            s_axi_wstrb <= 4'b1111;
+            s_axi_awvalid <= 1'b1;
+            s_axi_wvalid <= 1'b1;
+          end
+          if (read_lag > 0 && next_edge() == read_edge - 1) begin
+            s_axi_araddr <= 12'(ADDR_ID);
+            s_axi_arvalid <= 1'b1;
+          end
+          if (write_lag > 0 && next_edge() == write_edge + 1) begin
+            s_axi_awvalid <= 1'b0;
+            s_axi_wvalid <= 1'b0;
+            s_axi_bready <= 1'b0;
+            if (last_write_edge != write_edge) fail($sformatf("write handshake at %0d, planned %0d (%s)", last_write_edge, write_edge, label));
+          end
+          if (read_lag > 0 && next_edge() == read_edge + 1) begin
+            s_axi_arvalid <= 1'b0;
+            s_axi_rready <= 1'b0;
+            if (last_read_edge != read_edge) fail($sformatf("read handshake at %0d, planned %0d (%s)", last_read_edge, read_edge, label));
+          end
+          @(negedge clk);
+        end
+      end
+      begin
+        while (next_edge() < last_before) @(negedge clk);
+        @(posedge axi_clk);
+        #(phase_ps / 1000.0);
+        axi_rst_n <= 1'b0;
+        #(2 * axi_period);
+        axi_rst_n <= 1'b1;
+      end
+      begin
+        wait (axi_rst_n === 1'b0);
+        after_fall = 0;
+        after_rise = 0;
+        while (after_rise < AXI_RESET_EDGE + 2) begin
+          @(posedge axi_clk);
+          after_fall++;
+          if (axi_rst_n === 1'b1) after_rise++;
+          kept = "";
+          lost = "";
+          if (write_lag > 0 && s_axi_bvalid !== 1'b1) lost = {lost, " bvalid"};
+          if (read_lag > 0 && s_axi_rvalid !== 1'b1) lost = {lost, " rvalid"};
+          if (s_axi_bvalid !== 1'b0) kept = {kept, " bvalid"};
+          if (s_axi_rvalid !== 1'b0) kept = {kept, " rvalid"};
+          @(negedge clk);
+          if (after_fall <= AXI_RESET_EDGE && lost != "") begin
+            fail($sformatf("held response lost before the AXI reset took it:%s low at axi_clk edge %0d after axi_rst_n fell (%s)",
+                           lost, after_fall, label));
+          end
+          if (after_fall > AXI_RESET_EDGE && kept != "") begin
+            kept_any = 1'b1;
+            fail($sformatf("held response kept through a minimum AXI reset:%s not low at axi_clk edge %0d after axi_rst_n fell, %0d after it rose (%s)",
+                           kept, after_fall, after_rise, label));
+          end
+        end
+      end
+    join
+
+    s_axi_bready <= 1'b1;
+    s_axi_rready <= 1'b1;
+    responses_held = 1'b0;
+  endtask
+
+  // phases just after and before each clk edge, and between them
+  task automatic held_responses();
+    int axi_period_ps;
+    int phases [10];
+    int resets;
+    int failed;
+    bit kept;
+    resets = 0;
+    failed = 0;
+    axi_period_ps = int'(2000.0 * (high_time + low_time));
+    phases = '{1, axi_period_ps / 8 + 3, axi_period_ps / 4 + 3, 3 * axi_period_ps / 8 + 3, axi_period_ps / 2 - 1,
+               axi_period_ps / 2 + 1, 5 * axi_period_ps / 8 + 3, 3 * axi_period_ps / 4 + 3, 7 * axi_period_ps / 8 + 3,
+               axi_period_ps - 1};
+    foreach (phases[index]) begin
+      for (int write_lag = 0; write_lag <= 2; write_lag++) begin
+        for (int read_lag = 0; read_lag <= 2; read_lag++) begin
+          if (write_lag == 0 && read_lag == 0) continue;
+          held_response_reset(phases[index], write_lag, read_lag, kept);
+          resets++;
+          failed += kept;
+        end
+      end
+    end
+    note($sformatf("held responses: %0d minimum AXI resets at %0d phases, %0d with a valid high from the third edge after the fall",
+                   resets, $size(phases), failed));
+  endtask
+
+  // transfers at the last axi_clk edge before axi_rst_n falls and the first after it, and a sync
+  // before or at the second, where the configuration registers take their reset values
   task automatic axi_reset_boundaries();
     htf_event events [$];
     int found [$];
@@ -1761,36 +1884,36 @@ module htf_tb;
         // phase 0 falls in the clk cycle before the first axi_clk edge, phase 1 a cycle earlier
         fall = next_axi_edge() + 6;
         case (kind)
-          0, 1, 3: sync_edge = fall + 3;
-          2: sync_edge = fall + 4;
-          default: sync_edge = fall + 2;
+          0, 1, 3: sync_edge = fall + 1;
+          2: sync_edge = fall + 2;
+          default: sync_edge = fall;
         endcase
         fork
           case (kind)
             0: begin
               fork
-                write_at(fall, ADDR_THRESHOLD, 4);
-                read_at(fall + 2, ADDR_THRESHOLD);
+                write_at(fall - 2, ADDR_THRESHOLD, 4);
+                read_at(fall, ADDR_THRESHOLD);
               join
             end
             1: begin
               fork
-                read_at(fall, ADDR_THRESHOLD);
-                write_at(fall + 2, ADDR_THRESHOLD, 4);
+                read_at(fall - 2, ADDR_THRESHOLD);
+                write_at(fall, ADDR_THRESHOLD, 4);
               join
             end
             3: begin
-              // presented first at the second edge, so the readies would rise in the cycle after it
-              while (next_edge() < fall + 1) @(negedge clk);
+              // presented first at the first edge, so the readies would rise in the cycle after it
+              while (next_edge() < fall - 1) @(negedge clk);
               axi_write(ADDR_THRESHOLD, 4);
             end
-            default: write_at(fall + 2, ADDR_THRESHOLD, 4);
+            default: write_at(fall, ADDR_THRESHOLD, 4);
           endcase
           begin
             while (next_edge() <= sync_edge + 1) begin
               if (next_edge() == fall - phase) assert_axi_reset();
-              if (next_edge() == fall + 1 && kind == 0) s_axi_bready <= 1'b0;
-              if (next_edge() == fall + 3 && kind <= 1) begin
+              if (next_edge() == fall - 1 && kind == 0) s_axi_bready <= 1'b0;
+              if (next_edge() == fall + 1 && kind <= 1) begin
                 s_axi_bready <= 1'b0;
                 s_axi_rready <= 1'b0;
               end
@@ -1810,9 +1933,9 @@ module htf_tb;
           default: found.push_back(1);
         endcase
 
-        // the first cycle after the reset, which ends at the fifth axi_clk edge after the rise
+        // the first cycle after the reset, which ends at the fourth axi_clk edge after the rise
         wait_axi_release();
-        first_cycle = release_edge + 8;
+        first_cycle = release_edge + 6;
         if (next_axi_edge() != first_cycle) fail($sformatf("AXI reset released at %0d, first cycle ends at %0d", release_edge, next_axi_edge()));
         read_at(first_cycle, ADDR_THRESHOLD);
       end
@@ -1823,7 +1946,7 @@ module htf_tb;
               $sformatf("event %0d of the AXI reset cases with %0d candidates, found %0d",
                         events[index].number, found[index], events[index].found));
     end
-    require(abandoned_writes > 0 && abandoned_reads > 0, "write and read responses held at the third edge after the fall");
+    require(abandoned_writes > 0 && abandoned_reads > 0, "write and read responses held at the second edge after the fall");
   endtask
 
   // both resets at their minimum length, falling together or apart, with a sync, stubs and a counter
@@ -1839,7 +1962,7 @@ module htf_tb;
       core_fall = next_edge() + turn / 2;
       axi_fall = next_edge() + 2 - turn / 2;
       core_first = core_fall + 2 + 4;
-      axi_first = (axi_edge_at(axi_fall + 4) ? axi_fall + 4 : axi_fall + 5) + 8;
+      axi_first = (axi_edge_at(axi_fall + 4) ? axi_fall + 4 : axi_fall + 5) + 6;
       fork
         read_at(axi_first, ADDR_STUB_OVERFLOW + 4 * (turn % NUM_LINKS));
         begin
@@ -1931,6 +2054,10 @@ module htf_tb;
     longint first_cycle;
     start_run();
     measure_write_latency();
+
+    // responses held through a reset of the minimum length at ten phases of the axi_clk cycle
+    held_responses();
+
     for (int round = 0; round < 10; round++) begin
       random_traffic(random_range(100, 600));
       settle_axi();
@@ -1992,7 +2119,7 @@ module htf_tb;
       axi_read(ADDR_THRESHOLD);
     end
 
-    // syncs and transfers at the edges around the third after the fall
+    // syncs and transfers at the edges around the second after the fall
     axi_reset_boundaries();
 
     // an AXI reset after an odd number of clears keeps the count
@@ -2448,18 +2575,20 @@ module htf_tb;
     sync_event();
     link_traffic(3, 1, 14);
 
-    // an event whose sync is sampled at the third axi_clk edge after the fall takes every link
+    // an event whose sync is sampled at the second axi_clk edge after the fall takes every link.
+    // the rise waits for one more cycle, so that the reset is no shorter than its minimum.
     axi_write(ADDR_LINK_ENABLE, 0);
     wait_sync_window();
     idle(2);
     while (axi_clk !== 1'b0) tick();
     assert_axi_reset();
-    until_edge(next_axi_edge() + 4);
+    until_edge(next_axi_edge() + 2);
     next_sync = 1'b1;
     put_four_link_cell(20, 11);
     tick();
-    axi_rst_n <= 1'b1;
+    require(axi_in_reset && model.last_accept == cycle, "sync at the second axi_clk edge after the fall accepted");
     four_link_cell(21, 12);
+    axi_rst_n <= 1'b1;
     wait_axi_release();
     axi_read(ADDR_LINK_ENABLE);
     link_traffic(2, 3, 24);
@@ -2911,19 +3040,21 @@ module htf_tb;
     sync_event();
     layer_traffic(0, 2, 12);
 
-    // an event whose sync is sampled at the third axi_clk edge after the fall takes every layer
+    // an event whose sync is sampled at the second axi_clk edge after the fall takes every layer.
+    // the rise waits for one more cycle, so that the reset is no shorter than its minimum.
     axi_write(ADDR_LAYER_ENABLE, 0);
     wait_sync_window();
     idle(2);
     while (axi_clk !== 1'b0) tick();
     assert_axi_reset();
-    until_edge(next_axi_edge() + 4);
+    until_edge(next_axi_edge() + 2);
     next_sync = 1'b1;
     for (int layer = 0; layer < NUM_LINKS; layer++) put_stub(layer, track_stub(layer, 14, 9, scale_reset(layer)));
     tick();
-    axi_rst_n <= 1'b1;
+    require(axi_in_reset && model.last_accept == cycle, "sync at the second axi_clk edge after the fall accepted");
     for (int layer = 0; layer < NUM_LINKS; layer++) put_stub(layer, track_stub(layer + 2, 20, 11, scale_reset(layer + 2)));
     tick();
+    axi_rst_n <= 1'b1;
     wait_axi_release();
     axi_read(ADDR_LAYER_ENABLE);
     idle(40);
@@ -2999,6 +3130,150 @@ module htf_tb;
     return even == 2 && odd == 2;
   endfunction
 
+  // rows row and row + 1 of the even column and rows row + 1 and row + 2 of the odd column. r 3423 gives
+  // a step of 1100, so with the middle edge in the middle of row + 1 the outer edges lie 76 beyond its
+  // boundaries. row may be 7 to 22 in every bank, and with bend_tol 1 the odd column of bank - 1 takes row.
+  function automatic logic [63:0] stair_stub(int layer, int bank, int row);
+    return make_stub(layer, 2 * bank - NUM_COLUMNS / 2, 3423,
+                     (row + 1) * 2048 - 32768 + 1024 - (2 * bank + 1 - NUM_COLUMNS / 2) * phi_step(3423),
+                     random_z(), random_reserved());
+  endfunction
+
+  // count requests to the bank in one of the shapes for that count, with layer 3 at bend_tol 0 and
+  // layer 4 at bend_tol 1. the shapes in request order are the even row, the odd row, the upper even
+  // row alone and the upper odd row alone for one request, the even pair, the odd pair and one row in
+  // both columns for two, the even pair and the lower odd row for three, and every request for four.
+  // the shapes at bend_tol 1 also write the odd column of bank - 1.
+  function automatic logic [63:0] count_stub(int bank, int count, int shape, int row);
+    int even;
+    even = 2 * bank;
+    if (count == 1) begin
+      if (shape % 4 < 2) return cell_stub(3, even + shape % 4, row);
+      return crossing_stub(3, even + shape % 2, 1'b0);
+    end
+    if (count == 2) begin
+      if (shape % 3 < 2) return pair_stub(3, even + shape % 3, row);
+      return row_stub(4, even, row);
+    end
+    if (count == 3) return pair_stub(4, even, row);
+    return stair_stub(4, bank, row);
+  endfunction
+
+  function automatic int bank_requests(logic [63:0] word, int bank);
+    int columns [$];
+    int rows [$];
+    int layer;
+    int count;
+    layer = stub_layer(word);
+    stub_cells(word, model.open_event.bend_scale[layer], model.open_event.bend_tol[layer], columns, rows);
+    count = 0;
+    foreach (columns[item]) if (columns[item] / 2 == bank) count++;
+    return count;
+  endfunction
+
+  function automatic int fewest_stubs(logic [3:0] taken);
+    int fewest;
+    fewest = -1;
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      if (!taken[link] && (fewest < 0 || model.open_event.stub_count[link] < model.open_event.stub_count[fewest])) fewest = link;
+    end
+    return fewest;
+  endfunction
+
+  // the links send counts[link] requests to the bank in one cycle. with fill set, the links with the
+  // fewest stubs fill the rest of the queue in the next cycle, so that a request given a second entry
+  // causes a drop there. a request given no entry is dropped at once.
+  task automatic rank_probe(int bank, int counts [NUM_LINKS], int shapes [NUM_LINKS], int rows [NUM_LINKS], bit fill);
+    logic [63:0] word;
+    int total;
+    int link;
+    int count;
+    logic [3:0] taken;
+
+    for (int index = 0; index < NUM_LINKS; index++) begin
+      if (model.open_event.stub_count[index] > MAX_STUBS - 2) begin
+        sync_event();
+        break;
+      end
+    end
+
+    total = 0;
+    for (int index = 0; index < NUM_LINKS; index++) begin
+      if (counts[index] == 0) continue;
+      word = count_stub(bank, counts[index], shapes[index], rows[index]);
+      require(bank_requests(word, bank) == counts[index], $sformatf("%0d requests of link %0d in bank %0d", counts[index], index, bank));
+      put_stub(index, word);
+      total += counts[index];
+    end
+    tick();
+
+    taken = '0;
+    while (fill && total < QUEUE_DEPTH) begin
+      link = fewest_stubs(taken);
+      count = (QUEUE_DEPTH - total > 4) ? 4 : QUEUE_DEPTH - total;
+      word = count_stub(bank, count, shapes[0], 20);
+      require(bank_requests(word, bank) == count, $sformatf("%0d requests to fill bank %0d", count, bank));
+      put_stub(link, word);
+      taken[link] = 1'b1;
+      total += count;
+    end
+    if (fill) tick();
+    idle(9);
+  endtask
+
+  // every count of requests ahead of links 1, 2 and 3, with every count of link 2 and every split of the
+  // count ahead of link 2 between links 0 and 1, and one request of link 3 last
+  task automatic rank_counts(int bank);
+    int counts [NUM_LINKS];
+    int shapes [NUM_LINKS];
+    int rows [NUM_LINKS];
+    int turn;
+    int low;
+    int splits;
+    int choices;
+
+    turn = 0;
+    for (int ahead = 0; ahead < QUEUE_DEPTH; ahead++) begin
+      low = (ahead > 4) ? ahead - 4 : 0;
+      splits = ((ahead < 4) ? ahead : 4) - low + 1;
+      choices = ((ahead > 3) ? QUEUE_DEPTH - 1 - ahead : 4) + 1;
+      for (int probe = 0; probe < ((splits > choices) ? splits : choices); probe++) begin
+        counts[0] = low + probe % splits;
+        counts[1] = ahead - counts[0];
+        counts[2] = probe % choices;
+        counts[3] = 1;
+        for (int link = 0; link < NUM_LINKS; link++) begin
+          shapes[link] = turn + link;
+          rows[link] = 7 + 5 * link;
+        end
+        rank_probe(bank, counts, shapes, rows, 1'b1);
+        turn++;
+      end
+    end
+  endtask
+
+  // layers 0 to 2 on the rows with two set bits, over banks first to first + 2
+  task automatic band_background(int first);
+    for (int row = 0; row < NUM_ROWS; row++) begin
+      if ($countones(5'(row)) != 2) continue;
+      for (int layer = 0; layer < 3; layer++) put_stub(layer, row_stub(layer, 2 * first + 3, row));
+      tick();
+      idle(8);
+    end
+  endtask
+
+  // a band cell (a row with two set bits) that a probe writes becomes a candidate. link 0 writes band
+  // cells, and so does the last request of link 1 (of link 2 in the last probe), no cell twice in a bank,
+  // and no row of another link in the probe lies within theirs. a request given the entry of an earlier
+  // link's request then moves that write to a row of more set bits, and the band cell falls below the
+  // threshold.
+  task automatic rank_merges(int bank);
+    int counts [6][NUM_LINKS] = '{'{1, 0, 0, 1}, '{1, 1, 1, 1}, '{1, 2, 2, 1}, '{1, 3, 3, 1}, '{1, 4, 0, 1}, '{1, 0, 4, 1}};
+    int shapes [6][NUM_LINKS] = '{'{0, 0, 0, 1}, '{0, 1, 0, 1}, '{0, 1, 0, 1}, '{0, 0, 0, 1}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
+    int rows [6][NUM_LINKS] = '{'{3, 0, 0, 7}, '{5, 6, 13, 11}, '{6, 9, 13, 19}, '{9, 19, 11, 29}, '{10, 15, 0, 27}, '{17, 0, 22, 29}};
+    for (int probe = 0; probe < 6; probe++) rank_probe(bank, counts[probe], shapes[probe], rows[probe], 1'b0);
+  endtask
+
   task automatic test_banks();
     int drops;
     logic [63:0] word;
@@ -3058,6 +3333,21 @@ module htf_tb;
       end
     end
 
+    // request ranks in every bank, first by the counts ahead of each link and then by merges into the
+    // entries of earlier links, with three banks to an event so that every candidate is sent
+    configure_layers(3, 3, 512, 0);
+    sync_event();
+    drops = model.total_drops;
+    for (int bank = 0; bank < NUM_BANKS; bank++) rank_counts(bank);
+    configure_layers(0, 2, 512, 3);
+    for (int first = 0; first < NUM_BANKS; first += 3) begin
+      sync_event();
+      band_background(first);
+      for (int bank = first; bank < first + 3 && bank < NUM_BANKS; bank++) rank_merges(bank);
+    end
+    require(model.total_drops == drops, "rank probes without drops");
+    for (int bank = 0; bank < NUM_BANKS; bank++) axi_read(ADDR_DROP_COUNT + 4 * bank);
+
     // duplicates in rows 1 of both columns of every bank
     configure_layers(0, 4, 512, 0);
     sync_event();
@@ -3136,8 +3426,8 @@ module htf_tb;
     errors = 0;
     finished = 1'b0;
     cycle = 0;
-    core_sync = new();
-    axi_sync = new();
+    core_sync = new(CORE_RESET_EDGE);
+    axi_sync = new(AXI_RESET_EDGE);
     core_in_reset = 1'b0;
     axi_in_reset = 1'b0;
     core_in_reset_axi = 1'b0;
@@ -3155,6 +3445,7 @@ module htf_tb;
     axi_reset_entered = 1'b0;
     abandoned_writes = 0;
     abandoned_reads = 0;
+    responses_held = 1'b0;
     write_handshakes = 0;
     response_handshakes = 0;
     read_handshakes = 0;
diff --git a/tb/htf_xprop_tb.sv b/tb/htf_xprop_tb.sv
index 793ac96..2409a99 100644
--- a/tb/htf_xprop_tb.sv
+++ b/tb/htf_xprop_tb.sv
@@ -175,15 +175,15 @@ module htf_xprop_tb;
     s_axi_rready = 1'b1;
 
     // both resets fall before edge 1, so the core takes its reset values at edge 3 and the AXI side at
-    // edge 5, the third of axi_clk. the outputs are judged from then on.
-    repeat (5) @(negedge clk);
-    judge = 1'b1;
+    // edge 3 too, the second of axi_clk. the outputs are judged from then on.
     repeat (3) @(negedge clk);
+    judge = 1'b1;
+    repeat (5) @(negedge clk);
     rst_n = 1'b1;
     axi_rst_n = 1'b1;
 
-    // the first cycle after the AXI reset ends at edge 17, the fifth of axi_clk after the rise
-    repeat (8) @(negedge clk);
+    // the first cycle after the AXI reset ends at edge 15, the fourth of axi_clk after the rise
+    repeat (6) @(negedge clk);
 
     axi_read(12'h000);
     axi_read(12'h190);
