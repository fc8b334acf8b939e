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
