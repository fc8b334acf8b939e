diff --git a/design.json b/design.json
index d2223e0..b6a9190 100644
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/htf_event_ctl.sv",
     "rtl/htf_link_in.sv",
     "rtl/htf_readout.sv",
+    "rtl/htf_reset_status.sv",
     "rtl/htf_reset_sync.sv",
     "rtl/htf_rf128x64.sv",
     "rtl/htf_sat_counter.sv",
diff --git a/model/htf_model_pkg.sv b/model/htf_model_pkg.sv
index 31432fc..216c25e 100644
--- a/model/htf_model_pkg.sv
+++ b/model/htf_model_pkg.sv
@@ -200,6 +200,39 @@ package htf_model_pkg;
     return word;
   endfunction
 
+  // a reset input through the synchronizer of its own domain, sampled once a rising edge of that clock.
+  // the domain takes its reset values at every edge two to four edges after one that saw the input low,
+  // which is the third edge after a fall through the fourth after the rise.
+  class htf_reset_replica;
+    logic [7:0] low;
+
+    function new();
+      low = '0;
+    endfunction
+
+    function void sample(bit input_low);
+      low = {low[6:0], input_low};
+    endfunction
+
+    // in reset at the edge offset edges after the last sampled one, for offsets -3 to 2
+    function bit in_reset(int offset = 0);
+      for (int back = 2; back <= 4; back++) begin
+        if (low[back - offset]) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // the synchronized reset as it stands after the last sampled edge
+    function bit asserted();
+      return in_reset(1);
+    endfunction
+
+    // neither of the next two edges is in reset, whatever the input does now
+    function bit settled();
+      return low[3:0] == '0;
+    endfunction
+  endclass
+
   class htf_event;
     int number;
     int threshold;
@@ -561,7 +594,8 @@ package htf_model_pkg;
       return RESP_SLVERR;
     endfunction
 
-    // one axi_clk edge; the caller checks the outputs against the state before this call
+    // one axi_clk edge; the caller checks the outputs against the state before this call.
+    // core_in_reset is the core's reset at the clk edge before, whose counts a counter access would read
     function void axi_edge(longint cycle, bit in_reset, bit core_in_reset,
                            bit write_handshake, int awaddr, logic [31:0] wdata, logic [3:0] wstrb, bit bready,
                            bit read_handshake, int araddr, bit rready);
diff --git a/rtl/htf_axi_slave.sv b/rtl/htf_axi_slave.sv
index 44b9bfd..159de2c 100644
--- a/rtl/htf_axi_slave.sv
+++ b/rtl/htf_axi_slave.sv
@@ -45,8 +45,8 @@ module htf_axi_slave (
     end
   end
 
-  // the readies are masked by the synchronized reset, so no handshake can complete
-  // between the reset input falling and the next clock edge
+  // the readies are masked by the synchronized reset, so no handshake completes
+  // at an edge at which the slave takes its reset values
   assign s_axi_awready = write_ready & rst_n;
   assign s_axi_wready = write_ready & rst_n;
 
diff --git a/rtl/htf_reset_status.sv b/rtl/htf_reset_status.sv
new file mode 100644
index 0000000..966cd90
--- /dev/null
+++ b/rtl/htf_reset_status.sv
@@ -0,0 +1,18 @@
+module htf_reset_status (
+  input  logic clk,
+  input  logic rst_sampled_n,
+  input  logic test_mode,
+  output logic core_ready
+);
+
+  logic sampled_n;
+
+  // the core reset as first sampled on clk, taken one axi_clk edge before the
+  // core's registers take their reset values, so no counter access sees them mid-reset
+  always_ff @(posedge clk) begin
+    sampled_n <= rst_sampled_n;
+  end
+
+  assign core_ready = sampled_n | test_mode;
+
+endmodule
diff --git a/rtl/htf_reset_sync.sv b/rtl/htf_reset_sync.sv
index 50b8dad..f275427 100644
--- a/rtl/htf_reset_sync.sv
+++ b/rtl/htf_reset_sync.sv
@@ -2,12 +2,16 @@ module htf_reset_sync (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
+  output logic rst_sampled_n,
   output logic rst_out_n
 );
 
   logic stage1_n;
   logic stage2_n;
+  logic stage3_n;
+  logic stage4_n;
 
+  // release
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       stage1_n <= 1'b0;
@@ -18,7 +22,16 @@ module htf_reset_sync (
     end
   end
 
+  // assertion: the cleared stage falls at any time in the cycle, so two clocked
+  // stages take it again, and the domain's registers all see the reset from one edge
+  always_ff @(posedge clk) begin
+    stage3_n <= stage2_n;
+    stage4_n <= stage3_n;
+  end
+
+  assign rst_sampled_n = stage3_n;
+
   // scan controls the core directly, so the synchronized reset stays off in test mode
-  assign rst_out_n = stage2_n | test_mode;
+  assign rst_out_n = stage4_n | test_mode;
 
 endmodule
diff --git a/rtl/htf_sector.sv b/rtl/htf_sector.sv
index 0618458..ed442e0 100644
--- a/rtl/htf_sector.sv
+++ b/rtl/htf_sector.sv
@@ -56,6 +56,7 @@ module htf_sector #(
 
   // resets
   logic core_rst_n;
+  logic core_rst_sampled_n;
   logic axi_reset_n;
   logic core_ready;
 
@@ -140,25 +141,27 @@ module htf_sector #(
   logic                 reg_rd_error;
 
   htf_reset_sync u_core_reset_sync (
-    .clk      (clk),
-    .rst_in_n (rst_n),
-    .test_mode(test_mode),
-    .rst_out_n(core_rst_n)
+    .clk          (clk),
+    .rst_in_n     (rst_n),
+    .test_mode    (test_mode),
+    .rst_sampled_n(core_rst_sampled_n),
+    .rst_out_n    (core_rst_n)
   );
 
   htf_reset_sync u_axi_reset_sync (
-    .clk      (axi_clk),
-    .rst_in_n (axi_rst_n),
-    .test_mode(test_mode),
-    .rst_out_n(axi_reset_n)
+    .clk          (axi_clk),
+    .rst_in_n     (axi_rst_n),
+    .test_mode    (test_mode),
+    .rst_sampled_n(),
+    .rst_out_n    (axi_reset_n)
   );
 
   // tells the register block when counter accesses must answer SLVERR
-  htf_reset_sync u_core_status_sync (
-    .clk      (axi_clk),
-    .rst_in_n (rst_n),
-    .test_mode(test_mode),
-    .rst_out_n(core_ready)
+  htf_reset_status u_core_status (
+    .clk          (axi_clk),
+    .rst_sampled_n(core_rst_sampled_n),
+    .test_mode    (test_mode),
+    .core_ready   (core_ready)
   );
 
   htf_event_ctl u_event_ctl (
diff --git a/tb/htf_tb.sv b/tb/htf_tb.sv
index 221bb80..746527e 100644
--- a/tb/htf_tb.sv
+++ b/tb/htf_tb.sv
@@ -90,10 +90,9 @@ module htf_tb;
   int errors;
   bit finished;
 
-  // reset synchronizer replicas, updated at every edge
-  int core_sync_count;
-  int axi_sync_count;
-  int core_axi_sync_count;
+  // reset synchronizer replicas, updated at every edge of their clocks
+  htf_reset_replica core_sync;
+  htf_reset_replica axi_sync;
   bit core_in_reset;
   bit axi_in_reset;
   bit core_in_reset_axi;
@@ -107,8 +106,10 @@ module htf_tb;
   int resets_in_response;
   bit core_reset_seen;
   bit axi_reset_seen;
-  longint core_release_edge;
-  longint axi_release_edge;
+  bit axi_reset_ahead;
+  bit axi_reset_entered;
+  int abandoned_writes;
+  int abandoned_reads;
 
   // handshake records for the masters
   int write_handshakes;
@@ -116,6 +117,9 @@ module htf_tb;
   int read_handshakes;
   int data_handshakes;
   longint last_write_edge;
+  longint last_read_edge;
+  logic [1:0] last_write_resp;
+  logic [1:0] last_read_resp;
   int axi_epoch;
   bit write_busy;
   bit read_busy;
@@ -184,15 +188,13 @@ module htf_tb;
     axi_edge = (axi_clk === 1'b1);
     cycle++;
 
-    core_in_reset = !(rst_n === 1'b1 && core_sync_count >= 2);
-    core_sync_count = (rst_n === 1'b1) ? ((core_sync_count < 2) ? core_sync_count + 1 : 2) : 0;
-    if (core_in_reset && core_sync_count == 2) core_release_edge = cycle;
+    core_sync.sample(rst_n !== 1'b1);
+    core_in_reset = core_sync.in_reset();
     if (axi_edge) begin
-      axi_in_reset = !(axi_rst_n === 1'b1 && axi_sync_count >= 2);
-      axi_sync_count = (axi_rst_n === 1'b1) ? ((axi_sync_count < 2) ? axi_sync_count + 1 : 2) : 0;
-      if (axi_in_reset && axi_sync_count == 2) axi_release_edge = cycle;
-      core_in_reset_axi = !(rst_n === 1'b1 && core_axi_sync_count >= 2);
-      core_axi_sync_count = (rst_n === 1'b1) ? ((core_axi_sync_count < 2) ? core_axi_sync_count + 1 : 2) : 0;
+      axi_sync.sample(axi_rst_n !== 1'b1);
+      axi_in_reset = axi_sync.in_reset();
+      // a counter access reads the counts after the clk edge before its handshake
+      core_in_reset_axi = core_sync.in_reset(-1);
     end
 
     if (core_checked) check_fitter_link();
@@ -201,6 +203,8 @@ module htf_tb;
     // resets that arrive with a readout or a response in flight
     if (core_in_reset && !core_reset_seen && (model.expected.size() > 0 || model.closed_events.size() > 0)) resets_in_readout++;
     if (axi_edge && axi_in_reset && !axi_reset_seen && (model.bvalid || model.rvalid)) resets_in_response++;
+    if (axi_edge && axi_in_reset && !axi_reset_seen && model.bvalid && s_axi_bready !== 1'b1) abandoned_writes++;
+    if (axi_edge && axi_in_reset && !axi_reset_seen && model.rvalid && s_axi_rready !== 1'b1) abandoned_reads++;
     core_reset_seen = core_in_reset;
     if (axi_edge) axi_reset_seen = axi_in_reset;
 
@@ -219,11 +223,14 @@ module htf_tb;
       end
       if (read_handshake) begin
         read_handshakes++;
+        last_read_edge = cycle;
         if (write_handshake && s_axi_awaddr[11:2] == s_axi_araddr[11:2]) same_edge_accesses++;
       end
       model.axi_edge(cycle, axi_in_reset, core_in_reset_axi,
                      write_handshake, int'(s_axi_awaddr), s_axi_wdata, s_axi_wstrb, s_axi_bready === 1'b1,
                      read_handshake, int'(s_axi_araddr), s_axi_rready === 1'b1);
+      if (write_handshake) last_write_resp = model.bresp;
+      if (read_handshake) last_read_resp = model.rresp;
     end
 
     for (int link = 0; link < NUM_LINKS; link++) data[link] = stub_data[link];
@@ -251,6 +258,7 @@ module htf_tb;
 
   function automatic void check_fitter_link();
     htf_word item;
+    if (core_sync.in_reset(-1) && trk_valid !== 1'b0) fail($sformatf("trk_valid %b after a core reset edge", trk_valid));
     if (trk_valid === 1'b1) begin
       if (model.expected.size() == 0) begin
         fail($sformatf("unexpected fitter word %h", trk_data));
@@ -308,6 +316,9 @@ module htf_tb;
     if (!axi_in_reset && s_axi_arready !== !model.rvalid) begin
       fail($sformatf("arready %b with rvalid %b", s_axi_arready, model.rvalid));
     end
+    if (axi_in_reset && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
+      fail($sformatf("awready %b wready %b arready %b in reset", s_axi_awready, s_axi_wready, s_axi_arready));
+    end
   endfunction
 
   // end of a run
@@ -596,18 +607,42 @@ module htf_tb;
 
   // resets, driven at falling clk edges
 
+  // the first axi_clk edge at or after the next clk edge
+  function automatic longint next_axi_edge();
+    return axi_edge_at(next_edge()) ? next_edge() : next_edge() + 1;
+  endfunction
+
+  task automatic until_edge(longint target);
+    while (next_edge() < target) tick();
+  endtask
+
+  // transfers go on until the slave's readies fall at the second edge after the fall
   task automatic assert_axi_reset();
-    axi_epoch++;
     axi_rst_n <= 1'b0;
-    s_axi_awvalid <= 1'b0;
-    s_axi_wvalid <= 1'b0;
-    s_axi_arvalid <= 1'b0;
-    s_axi_bready <= 1'b1;
-    s_axi_rready <= 1'b1;
-    bready_hold = 0;
-    rready_hold = 0;
   endtask
 
+  // a transfer with no handshake by the second axi_clk edge after the fall is abandoned, and the
+  // master then drives no valid. the readies of the master return once the slave is in reset, so
+  // that a response held back at the third edge is seen to be dropped.
+  always @(negedge clk) begin
+    if (!finished && axi_sync != null) begin
+      if (axi_sync.asserted() && !axi_reset_ahead) begin
+        axi_epoch++;
+        s_axi_awvalid <= 1'b0;
+        s_axi_wvalid <= 1'b0;
+        s_axi_arvalid <= 1'b0;
+      end
+      if (axi_in_reset && !axi_reset_entered) begin
+        s_axi_bready <= 1'b1;
+        s_axi_rready <= 1'b1;
+        bready_hold = 0;
+        rready_hold = 0;
+      end
+      axi_reset_ahead = axi_sync.asserted();
+      axi_reset_entered = axi_in_reset;
+    end
+  end
+
   task automatic core_reset_pulse(int cycles);
     rst_n <= 1'b0;
     repeat (cycles) tick();
@@ -622,17 +657,16 @@ module htf_tb;
 
   // until the next edge is the first one after the core reset ends
   task automatic wait_core_release();
-    while (!(rst_n === 1'b1 && core_sync_count >= 2 && core_release_edge == cycle)) tick();
+    while (!(rst_n === 1'b1 && core_sync.settled())) tick();
   endtask
 
+  // until the next axi_clk edge is the first one after the AXI reset ends
   task automatic wait_axi_release();
-    while (!(axi_rst_n === 1'b1 && axi_sync_count >= 2 && axi_release_edge >= cycle - 1)) begin
-      @(negedge clk);
-    end
+    while (!(axi_rst_n === 1'b1 && axi_sync.settled())) @(negedge clk);
   endtask
 
   task automatic wait_both_out_of_reset();
-    while (!(rst_n === 1'b1 && core_sync_count >= 2 && axi_rst_n === 1'b1 && axi_sync_count >= 2)) tick();
+    while (!(rst_n === 1'b1 && core_sync.settled() && axi_rst_n === 1'b1 && axi_sync.settled())) tick();
   endtask
 
   task automatic start_run();
@@ -1562,6 +1596,274 @@ module htf_tb;
     while (writes_alive > 0 || reads_alive > 0 || model.bvalid || model.rvalid) @(negedge clk);
   endtask
 
+  // directed accesses and reset edges
+
+  // a read whose handshake is at an axi_clk edge with arready high in the cycle before it
+  task automatic read_at(longint handshake, int address);
+    while (next_edge() < handshake - 1) @(negedge clk);
+    axi_read(address);
+    if (last_read_edge != handshake) begin
+      fail($sformatf("read of %h had its handshake at %0d, planned %0d", address, last_read_edge, handshake));
+    end
+  endtask
+
+  // write_latency must have been measured, and the slave must be idle from the start
+  task automatic write_at(longint handshake, int address, logic [31:0] data);
+    while (next_edge() < handshake - write_latency) @(negedge clk);
+    axi_write(address, data);
+    if (last_write_edge != handshake) begin
+      fail($sformatf("write to %h had its handshake at %0d, planned %0d", address, last_write_edge, handshake));
+    end
+  endtask
+
+  // counter reads and clears whose axi_clk edge before the handshake runs across the window of a core
+  // reset. stubs on every link in every cycle, with no event open, keep every overflow counter moving.
+  task automatic core_reset_window();
+    longint fall;
+    longint rise;
+    longint first;
+    longint last;
+    longint previous;
+    longint handshake;
+    bit slverr;
+    int link;
+    int answered [2];
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int length = 2; length <= 3; length++) begin
+        answered = '{0, 0};
+        for (int step = 0; step < 8; step++) begin
+          settle_axi();
+          idle(6);
+
+          // phase 0 falls before an axi_clk edge, phase 1 before a clk edge between two
+          fall = next_edge() + 8;
+          if (axi_edge_at(fall) != (phase == 0)) fall++;
+          rise = fall + length;
+          first = axi_edge_at(fall) ? fall : fall - 1;
+          last = axi_edge_at(rise + 3) ? rise + 3 : rise + 4;
+          previous = first + 2 * step;
+          if (previous > last) break;
+          handshake = previous + 2;
+          slverr = previous >= fall + 1 && previous <= rise + 2;
+          link = step % NUM_LINKS;
+          fork
+            read_at(handshake, ADDR_STUB_OVERFLOW + 4 * link);
+            write_at(handshake, ADDR_STUB_OVERFLOW + 4 * ((link + 1) % NUM_LINKS), 0);
+            begin
+              while (next_edge() <= rise + 6 || next_edge() <= handshake + 4) begin
+                for (int index = 0; index < NUM_LINKS; index++) put_stub(index, random_stub());
+                if (next_edge() == fall) rst_n <= 1'b0;
+                if (next_edge() == rise) rst_n <= 1'b1;
+                tick();
+              end
+            end
+          join
+          if (last_read_resp !== (slverr ? RESP_SLVERR : RESP_OKAY) || last_write_resp !== last_read_resp) begin
+            fail($sformatf("replica answered %b and %b for counter accesses after edge %0d, with rst_n low from %0d to %0d",
+                           last_read_resp, last_write_resp, previous, fall, rise - 1));
+          end
+          for (int index = 0; index < NUM_LINKS; index++) axi_read(ADDR_STUB_OVERFLOW + 4 * index);
+          answered[slverr]++;
+        end
+        require(answered[0] == 2 && answered[1] >= 2,
+                $sformatf("accesses before, in and after the window, phase %0d, rst_n low for %0d edges", phase, length));
+      end
+    end
+  endtask
+
+  // syncs and stubs at the first and second clk edge after the fall are taken as usual, and a read
+  // whose edge before the handshake is the first after the fall returns the counts of the second
+  task automatic core_reset_syncs();
+    longint fall;
+    int column;
+    for (int at = 1; at <= 2; at++) begin
+      for (int early = 0; early < 2; early++) begin
+        column = 4 * at + 2 * early;
+        settle_axi();
+        configure_layers(0, 3, 512, 0);
+        sync_event();
+        four_link_cell(column, 6);
+        if (early) idle(20);
+        else wait_sync_window();
+        idle(4);
+        fall = next_edge() + 4;
+        if (!axi_edge_at(fall)) fall++;
+        fork
+          read_at(fall + 2, ADDR_SYNC_ERRORS);
+          begin
+            until_edge(fall);
+            rst_n <= 1'b0;
+            while (next_edge() < fall + 2) begin
+              if (next_edge() == fall + at - 1) begin
+                next_sync = 1'b1;
+                put_four_link_cell(column + 1, 9);
+              end
+              tick();
+            end
+            require((model.last_accept == fall + at - 1) == !early,
+                    $sformatf("sync at edge %0d after the fall %s", at, early ? "ignored" : "accepted"));
+            rst_n <= 1'b1;
+          end
+        join
+        wait_core_release();
+        axi_read(ADDR_SYNC_ERRORS);
+        for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+      end
+    end
+    sync_event();
+    four_link_cell(20, 3);
+    close_and_drain();
+  endtask
+
+  // the five configuration registers away from their reset values
+  task automatic write_configuration();
+    axi_write(ADDR_THRESHOLD, 5);
+    axi_write(ADDR_LINK_ENABLE, 4'h7);
+    axi_write(ADDR_LAYER_ENABLE, 6'h1f);
+    configure_layers(0, 5, 512, 0);
+  endtask
+
+  // a five-layer cell in column 16 and a four-layer cell in column 8 on links 0 to 2, and a layer 5
+  // stub on link 3. the event finds 1 candidate with the written values, 2 once THRESHOLD is 4, and
+  // 6 with the reset values, whose windows spread both cells over three columns.
+  task automatic configuration_cells(int row);
+    put_stub(0, cell_stub(0, 16, row));
+    put_stub(1, cell_stub(1, 16, row));
+    put_stub(2, cell_stub(2, 16, row));
+    put_stub(3, cell_stub(5, 16, row));
+    tick();
+    put_stub(0, cell_stub(3, 16, row));
+    put_stub(1, cell_stub(4, 16, row));
+    put_stub(2, cell_stub(0, 8, row));
+    tick();
+    put_stub(0, cell_stub(1, 8, row));
+    put_stub(1, cell_stub(2, 8, row));
+    put_stub(2, cell_stub(3, 8, row));
+    tick();
+  endtask
+
+  // transfers at the first and second axi_clk edge after axi_rst_n falls, and a sync before or at
+  // the third, where the configuration registers take their reset values
+  task automatic axi_reset_boundaries();
+    htf_event events [$];
+    int found [$];
+    longint fall;
+    longint sync_edge;
+    longint release_edge;
+    longint first_cycle;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        settle_axi();
+        write_configuration();
+        wait_sync_window();
+        idle(2);
+
+        // phase 0 falls in the clk cycle before the first axi_clk edge, phase 1 a cycle earlier
+        fall = next_axi_edge() + 6;
+        case (kind)
+          0, 1, 3: sync_edge = fall + 3;
+          2: sync_edge = fall + 4;
+          default: sync_edge = fall + 2;
+        endcase
+        fork
+          case (kind)
+            0: begin
+              fork
+                write_at(fall, ADDR_THRESHOLD, 4);
+                read_at(fall + 2, ADDR_THRESHOLD);
+              join
+            end
+            1: begin
+              fork
+                read_at(fall, ADDR_THRESHOLD);
+                write_at(fall + 2, ADDR_THRESHOLD, 4);
+              join
+            end
+            3: begin
+              // presented first at the second edge, so the readies would rise in the cycle after it
+              while (next_edge() < fall + 1) @(negedge clk);
+              axi_write(ADDR_THRESHOLD, 4);
+            end
+            default: write_at(fall + 2, ADDR_THRESHOLD, 4);
+          endcase
+          begin
+            while (next_edge() <= sync_edge + 1) begin
+              if (next_edge() == fall - phase) assert_axi_reset();
+              if (next_edge() == fall + 1 && kind == 0) s_axi_bready <= 1'b0;
+              if (next_edge() == fall + 3 && kind <= 1) begin
+                s_axi_bready <= 1'b0;
+                s_axi_rready <= 1'b0;
+              end
+              if (next_edge() == sync_edge) next_sync = 1'b1;
+              tick();
+            end
+            events.push_back(model.open_event);
+            require(model.last_accept == sync_edge, $sformatf("sync at edge %0d accepted", sync_edge));
+            configuration_cells(kind + 10 * phase);
+            release_edge = next_axi_edge();
+            axi_rst_n <= 1'b1;
+          end
+        join
+        case (kind)
+          0, 1, 4: found.push_back(2);
+          2: found.push_back(6);
+          default: found.push_back(1);
+        endcase
+
+        // the first cycle after the reset, which ends at the fifth axi_clk edge after the rise
+        wait_axi_release();
+        first_cycle = release_edge + 8;
+        if (next_axi_edge() != first_cycle) fail($sformatf("AXI reset released at %0d, first cycle ends at %0d", release_edge, next_axi_edge()));
+        read_at(first_cycle, ADDR_THRESHOLD);
+      end
+    end
+    close_and_drain();
+    foreach (events[index]) begin
+      require(events[index].trailer_cycle >= 0 && events[index].found == found[index],
+              $sformatf("event %0d of the AXI reset cases with %0d candidates, found %0d",
+                        events[index].number, found[index], events[index].found));
+    end
+    require(abandoned_writes > 0 && abandoned_reads > 0, "write and read responses held at the third edge after the fall");
+  endtask
+
+  // both resets at their minimum length, falling together or apart, with a sync, stubs and a counter
+  // read in the first cycle after each reset ends
+  task automatic both_resets_first_cycle();
+    longint core_fall;
+    longint axi_fall;
+    longint core_first;
+    longint axi_first;
+    for (int turn = 0; turn < 6; turn++) begin
+      settle_axi();
+      idle(4 + turn % 2);
+      core_fall = next_edge() + turn / 2;
+      axi_fall = next_edge() + 2 - turn / 2;
+      core_first = core_fall + 2 + 4;
+      axi_first = (axi_edge_at(axi_fall + 4) ? axi_fall + 4 : axi_fall + 5) + 8;
+      fork
+        read_at(axi_first, ADDR_STUB_OVERFLOW + 4 * (turn % NUM_LINKS));
+        begin
+          while (next_edge() <= core_first || next_edge() <= axi_first) begin
+            if (next_edge() == core_fall) rst_n <= 1'b0;
+            if (next_edge() == core_fall + 2) rst_n <= 1'b1;
+            if (next_edge() == axi_fall) assert_axi_reset();
+            if (next_edge() == axi_fall + 4) axi_rst_n <= 1'b1;
+            if (next_edge() == core_first) begin
+              next_sync = (turn % 2 == 0);
+              for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
+            end
+            tick();
+          end
+        end
+      join
+      if (turn % 2 == 0) require(model.any_accepted && model.last_accept == core_first, "sync in the first cycle after the core reset accepted");
+      else require(model.counter[COUNTER_OVERFLOW] > 0, "stub in the first cycle after the core reset counted");
+      idle(4);
+      for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+    end
+    close_and_drain();
+  endtask
+
   task automatic test_core_reset();
     int hold;
     logic [63:0] words [$];
@@ -1616,12 +1918,19 @@ module htf_tb;
     settle_axi();
     close_and_drain();
     read_all_registers();
+
+    measure_write_latency();
+    core_reset_window();
+    core_reset_syncs();
+    read_all_registers();
     require(resets_in_readout > 0, "a core reset during a readout");
   endtask
 
   task automatic test_axi_reset();
     int hold;
+    longint first_cycle;
     start_run();
+    measure_write_latency();
     for (int round = 0; round < 10; round++) begin
       random_traffic(random_range(100, 600));
       settle_axi();
@@ -1638,16 +1947,23 @@ module htf_tb;
       end
       axi_rst_n <= 1'b1;
       wait_axi_release();
+
       // the first cycle after the reset ends
-      if (round % 2 == 0) axi_read(ADDR_THRESHOLD);
-      else axi_write(ADDR_THRESHOLD, 6);
+      first_cycle = next_axi_edge();
+      if (round % 2 == 0) begin
+        axi_read(ADDR_THRESHOLD);
+        if (last_read_edge != first_cycle) fail($sformatf("read in the first cycle after the reset at %0d, planned %0d", last_read_edge, first_cycle));
+      end else begin
+        axi_write(ADDR_THRESHOLD, 6);
+        if (last_write_edge != first_cycle + write_latency - 1) fail($sformatf("write presented in the first cycle after the reset at %0d", last_write_edge));
+      end
     end
 
     // valids presented while the AXI side is in reset must not be taken
     settle_axi();
     axi_write(ADDR_THRESHOLD, 5);
     assert_axi_reset();
-    tick();
+    while (!axi_in_reset) tick();
     s_axi_awaddr <= 12'(ADDR_THRESHOLD);
     s_axi_wdata <= 32'd6;
     s_axi_wstrb <= 4'b1111;
@@ -1676,24 +1992,8 @@ module htf_tb;
       axi_read(ADDR_THRESHOLD);
     end
 
-    // an event accepted during the reset takes the reset values
-    settle_axi();
-    axi_write(ADDR_THRESHOLD, 6);
-    configure_layers(0, 5, 512, 0);
-    wait_sync_window();
-    idle(2);
-    while (axi_clk !== 1'b0) tick();
-    assert_axi_reset();
-    tick();
-    tick();
-    next_sync = 1'b1;
-    tick();
-    tick();
-    axi_rst_n <= 1'b1;
-    for (int layer = 0; layer < 4; layer++) put_stub(layer, track_stub(layer, 14, 9, scale_reset(layer)));
-    tick();
-    wait_axi_release();
-    idle(40);
+    // syncs and transfers at the edges around the third after the fall
+    axi_reset_boundaries();
 
     // an AXI reset after an odd number of clears keeps the count
     for (int clears = 1; clears <= 3; clears += 2) begin
@@ -1824,6 +2124,7 @@ module htf_tb;
     end
     wait_both_out_of_reset();
     close_and_drain();
+    both_resets_first_cycle();
   endtask
 
   // long random traffic with random constants
@@ -2147,18 +2448,16 @@ module htf_tb;
     sync_event();
     link_traffic(3, 1, 14);
 
-    // an event accepted during an AXI reset takes every link
+    // an event whose sync is sampled at the third axi_clk edge after the fall takes every link
     axi_write(ADDR_LINK_ENABLE, 0);
     wait_sync_window();
     idle(2);
     while (axi_clk !== 1'b0) tick();
     assert_axi_reset();
-    tick();
-    tick();
+    until_edge(next_axi_edge() + 4);
     next_sync = 1'b1;
     put_four_link_cell(20, 11);
     tick();
-    tick();
     axi_rst_n <= 1'b1;
     four_link_cell(21, 12);
     wait_axi_release();
@@ -2612,18 +2911,16 @@ module htf_tb;
     sync_event();
     layer_traffic(0, 2, 12);
 
-    // an event accepted during an AXI reset takes every layer
+    // an event whose sync is sampled at the third axi_clk edge after the fall takes every layer
     axi_write(ADDR_LAYER_ENABLE, 0);
     wait_sync_window();
     idle(2);
     while (axi_clk !== 1'b0) tick();
     assert_axi_reset();
-    tick();
-    tick();
+    until_edge(next_axi_edge() + 4);
     next_sync = 1'b1;
     for (int layer = 0; layer < NUM_LINKS; layer++) put_stub(layer, track_stub(layer, 14, 9, scale_reset(layer)));
     tick();
-    tick();
     axi_rst_n <= 1'b1;
     for (int layer = 0; layer < NUM_LINKS; layer++) put_stub(layer, track_stub(layer + 2, 20, 11, scale_reset(layer + 2)));
     tick();
@@ -2827,16 +3124,23 @@ module htf_tb;
 
   // run selection
 
+  bit run_chosen = 1'b0;
+
+  // the end of every run
+  task automatic conclude_run();
+    if (model.expected.size() != 0) fail($sformatf("%0d fitter words never sent", model.expected.size()));
+    finish_run();
+  endtask
+
   initial begin
     errors = 0;
     finished = 1'b0;
     cycle = 0;
-    core_sync_count = 0;
-    axi_sync_count = 0;
-    core_axi_sync_count = 0;
-    core_in_reset = 1'b1;
-    axi_in_reset = 1'b1;
-    core_in_reset_axi = 1'b1;
+    core_sync = new();
+    axi_sync = new();
+    core_in_reset = 1'b0;
+    axi_in_reset = 1'b0;
+    core_in_reset_axi = 1'b0;
     core_checked = 1'b0;
     axi_checked = 1'b0;
     core_reset_edges = 0;
@@ -2847,13 +3151,16 @@ module htf_tb;
     resets_in_response = 0;
     core_reset_seen = 1'b1;
     axi_reset_seen = 1'b1;
-    core_release_edge = -1;
-    axi_release_edge = -1;
+    axi_reset_ahead = 1'b0;
+    axi_reset_entered = 1'b0;
+    abandoned_writes = 0;
+    abandoned_reads = 0;
     write_handshakes = 0;
     response_handshakes = 0;
     read_handshakes = 0;
     data_handshakes = 0;
     last_write_edge = -1;
+    last_read_edge = -1;
     axi_epoch = 0;
     write_busy = 1'b0;
     read_busy = 1'b0;
@@ -2899,40 +3206,234 @@ module htf_tb;
     endcase
 
     case (test_name)
-      "workload": test_workload();
-      "readout": test_readout();
-      "config": test_config();
-      "counters": test_counters();
-      "saturation": test_saturation();
-      "events": test_events();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "reset_both": test_reset_both();
-      "random": test_random();
-      "link_alone": test_link_alone();
-      "link_boundary": test_link_boundary();
-      "link_overflow": test_link_overflow();
-      "link_all_off": test_link_all_off();
-      "link_reenable": test_link_reenable();
-      "links": test_links();
-      "banks": test_banks();
-      "banks_links": begin
-        // banks first, since its counts of drops are from the start of the run
-        test_banks();
-        restart_run();
-        test_links();
-      end
-      "layer_alone": test_layer_alone();
-      "layer_boundary": test_layer_boundary();
-      "layer_overflow": test_layer_overflow();
-      "layer_random": test_layer_random();
-      "layer_reset": test_layer_reset();
-      "layers": test_layers();
-      default: fail($sformatf("no run named %s", test_name));
+      "workload",
+      "readout",
+      "config",
+      "counters",
+      "saturation",
+      "events",
+      "core_reset",
+      "axi_reset",
+      "reset_both",
+      "random",
+      "link_alone",
+      "link_boundary",
+      "link_overflow",
+      "link_all_off",
+      "link_reenable",
+      "links",
+      "banks",
+      "banks_links",
+      "layer_alone",
+      "layer_boundary",
+      "layer_overflow",
+      "layer_random",
+      "layer_reset",
+      "layers": run_chosen = 1'b1;
+      default: begin
+        fail($sformatf("no run named %s", test_name));
+        finish_run();
+      end
     endcase
+  end
 
-    if (model.expected.size() != 0) fail($sformatf("%0d fitter words never sent", model.expected.size()));
-    finish_run();
+  // each run is a process of its own, which starts once the setup above has
+  // chosen it, so that the simulator builds each run's task calls into a
+  // function of its own
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "workload") begin
+      test_workload();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "readout") begin
+      test_readout();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "config") begin
+      test_config();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "counters") begin
+      test_counters();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "saturation") begin
+      test_saturation();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "events") begin
+      test_events();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "core_reset") begin
+      test_core_reset();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "axi_reset") begin
+      test_axi_reset();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "reset_both") begin
+      test_reset_both();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "random") begin
+      test_random();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "link_alone") begin
+      test_link_alone();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "link_boundary") begin
+      test_link_boundary();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "link_overflow") begin
+      test_link_overflow();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "link_all_off") begin
+      test_link_all_off();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "link_reenable") begin
+      test_link_reenable();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "links") begin
+      test_links();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "banks") begin
+      test_banks();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "banks_links") begin
+      // banks first, since its counts of drops are from the start of the run
+      test_banks();
+      restart_run();
+      test_links();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layer_alone") begin
+      test_layer_alone();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layer_boundary") begin
+      test_layer_boundary();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layer_overflow") begin
+      test_layer_overflow();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layer_random") begin
+      test_layer_random();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layer_reset") begin
+      test_layer_reset();
+      conclude_run();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "layers") begin
+      test_layers();
+      conclude_run();
+    end
   end
 
 endmodule
diff --git a/tb/htf_xprop_tb.sv b/tb/htf_xprop_tb.sv
index bc1ad1e..793ac96 100644
--- a/tb/htf_xprop_tb.sv
+++ b/tb/htf_xprop_tb.sv
@@ -174,13 +174,16 @@ module htf_xprop_tb;
     s_axi_arvalid = 1'b0;
     s_axi_rready = 1'b1;
 
-    // the outputs are judged from the third edge in reset on
-    repeat (3) @(negedge clk);
-    judge = 1'b1;
+    // both resets fall before edge 1, so the core takes its reset values at edge 3 and the AXI side at
+    // edge 5, the third of axi_clk. the outputs are judged from then on.
     repeat (5) @(negedge clk);
+    judge = 1'b1;
+    repeat (3) @(negedge clk);
     rst_n = 1'b1;
     axi_rst_n = 1'b1;
-    repeat (4) @(negedge clk);
+
+    // the first cycle after the AXI reset ends at edge 17, the fifth of axi_clk after the rise
+    repeat (8) @(negedge clk);
 
     axi_read(12'h000);
     axi_read(12'h190);
diff --git a/tests/htf_clock_gate_tb.sv b/tests/htf_clock_gate_tb.sv
index b6f08cb..ee1d059 100644
--- a/tests/htf_clock_gate_tb.sv
+++ b/tests/htf_clock_gate_tb.sv
@@ -625,14 +625,17 @@ module htf_clock_gate_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
 
+    // rst_n is low from the start, so the core is in reset from edge 3 to the fourth edge after the rise
     @(negedge clk);
     find_probes();
-    idle(2);
-    if (errors == 0) reset_clocks(4);
-    else idle(4);
+    idle(1);
+    if (errors == 0) reset_clocks(5);
+    else idle(5);
     rst_n <= 1'b1;
     axi_rst_n <= 1'b1;
-    idle(8);
+    if (errors == 0) reset_clocks(4);
+    else idle(4);
+    idle(4);
     if (errors == 0) begin
       arm();
       next_sync = 1'b1;
