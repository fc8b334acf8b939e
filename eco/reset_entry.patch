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
