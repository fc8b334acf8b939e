diff -ruN a/rtl/htf_csr.sv b/rtl/htf_csr.sv
--- a/rtl/htf_csr.sv	2026-12-24 06:25:28.000518141 +0000
+++ b/rtl/htf_csr.sv	2026-12-24 06:25:34.930932634 +0000
@@ -19,6 +19,7 @@
   output logic [2:0]                  cfg_threshold,
   output logic [5:0][9:0]             cfg_bend_scale,
   output logic [5:0][2:0]             cfg_bend_tol,
+  output logic [3:0]                  cfg_link_enable,
   input  logic [NUM_COLUMNS/2-1:0][15:0] drop_count,
   input  logic [3:0][15:0]            overflow_count,
   input  logic [15:0]                 cand_overflow_count,
@@ -39,7 +40,8 @@
     REG_THRESHOLD,
     REG_BEND_SCALE,
     REG_BEND_TOL,
-    REG_COUNTER
+    REG_COUNTER,
+    REG_LINK_ENABLE
   } register_t;
 
   typedef struct packed {
@@ -71,7 +73,7 @@
       REG_THRESHOLD: begin
         reg_wr_error = !write_threshold_valid;
       end
-      REG_BEND_SCALE, REG_BEND_TOL: begin
+      REG_BEND_SCALE, REG_BEND_TOL, REG_LINK_ENABLE: begin
         reg_wr_error = 1'b0;
       end
       REG_COUNTER: begin
@@ -92,6 +94,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_threshold <= THRESHOLD_RESET;
+      cfg_link_enable <= LINK_ENABLE_RESET;
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         cfg_bend_scale[layer] <= BEND_SCALE_RESET[layer];
         cfg_bend_tol[layer] <= BEND_TOL_RESET[layer];
@@ -100,6 +103,9 @@
       if (write_target.kind == REG_THRESHOLD) begin
         cfg_threshold <= reg_wr_data[2:0];
       end
+      if (write_target.kind == REG_LINK_ENABLE) begin
+        cfg_link_enable <= reg_wr_data[3:0];
+      end
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         if (write_target.kind == REG_BEND_SCALE && write_target.index == 5'(layer)) begin
           cfg_bend_scale[layer] <= reg_wr_data[9:0];
@@ -141,6 +147,9 @@
       REG_THRESHOLD: begin
         reg_rd_data = {29'd0, cfg_threshold};
       end
+      REG_LINK_ENABLE: begin
+        reg_rd_data = {28'd0, cfg_link_enable};
+      end
       REG_BEND_SCALE: begin
         reg_rd_data = {22'd0, cfg_bend_scale[read_target.index[2:0]]};
       end
@@ -171,6 +180,8 @@
       target.kind = REG_PARAMS;
     end else if (word == ADDR_THRESHOLD[11:2]) begin
       target.kind = REG_THRESHOLD;
+    end else if (word == ADDR_LINK_ENABLE[11:2]) begin
+      target.kind = REG_LINK_ENABLE;
     end else if (word >= ADDR_BEND_SCALE[11:2] && word < ADDR_BEND_SCALE[11:2] + 10'(NUM_LAYERS)) begin
       target.kind = REG_BEND_SCALE;
       target.index = 5'(word - ADDR_BEND_SCALE[11:2]);
diff -ruN a/rtl/htf_link_in.sv b/rtl/htf_link_in.sv
--- a/rtl/htf_link_in.sv	2026-12-24 06:25:28.000589274 +0000
+++ b/rtl/htf_link_in.sv	2026-12-24 06:29:06.582996701 +0000
@@ -17,6 +17,7 @@
   input  logic        evt_open,
   input  logic        evt_parity,
   input  logic        overflow_clear,
+  input  logic        link_enable,
 
   // stub store write port
   output logic        store_wr_en,
@@ -38,6 +39,9 @@
 
   logic [50:0]           port_data;
   logic                  port_valid;
+  logic                  event_enable;
+  logic                  link_on;
+  logic                  port_on;
   logic [INDEX_BITS:0]   stub_count;
   logic [INDEX_BITS:0]   stub_index;
   logic                  stub_dropped;
@@ -58,9 +62,22 @@
     end
   end
 
+  // link enable of the open event; it is set before the first event, so that
+  // stubs there are counted as dropped whatever the register holds
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_enable <= 1'b1;
+    end else if (evt_accept) begin
+      event_enable <= link_enable;
+    end
+  end
+
+  assign link_on = evt_accept ? link_enable : event_enable;
+  assign port_on = port_valid & link_on;
+
   // stub index, restarted by the stub that comes with an accepted sync
   assign stub_index = evt_accept ? '0 : stub_count;
-  assign lk_valid = port_valid & evt_open & ~stub_index[INDEX_BITS];
+  assign lk_valid = port_on & evt_open & ~stub_index[INDEX_BITS];
   assign lk_data = port_data;
   assign lk_pointer = {2'(LINK), stub_index[INDEX_BITS-1:0]};
   assign lk_parity = evt_parity;
@@ -74,8 +91,8 @@
   end
 
   // overflow count and flags
-  assign stub_dropped = port_valid & ~lk_valid;
-  assign event_overflow = port_valid & evt_open & stub_index[INDEX_BITS];
+  assign stub_dropped = port_on & ~lk_valid;
+  assign event_overflow = port_on & evt_open & stub_index[INDEX_BITS];
   assign event_keep = ~({evt_parity, ~evt_parity} & {2{evt_accept}});
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/htf_pkg.sv b/rtl/htf_pkg.sv
--- a/rtl/htf_pkg.sv	2026-12-24 06:25:28.000624921 +0000
+++ b/rtl/htf_pkg.sv	2026-12-24 06:25:34.928562430 +0000
@@ -23,6 +23,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PARAMS = 12'h004;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
+  localparam logic [11:0] ADDR_LINK_ENABLE = 12'h014;
   localparam logic [11:0] ADDR_BEND_SCALE = 12'h020;
   localparam logic [11:0] ADDR_BEND_TOL = 12'h040;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h100;
@@ -32,6 +33,7 @@
 
   // reset values
   localparam logic [2:0] THRESHOLD_RESET = 3'd4;
+  localparam logic [3:0] LINK_ENABLE_RESET = 4'hf;
   localparam logic [9:0] BEND_SCALE_RESET [NUM_LAYERS] = '{10'd224, 10'd240, 10'd256, 10'd272, 10'd288, 10'd304};
   localparam logic [2:0] BEND_TOL_RESET [NUM_LAYERS] = '{3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2};
 
diff -ruN a/rtl/htf_sector.sv b/rtl/htf_sector.sv
--- a/rtl/htf_sector.sv	2026-12-24 06:25:28.000804848 +0000
+++ b/rtl/htf_sector.sv	2026-12-24 06:25:34.933143229 +0000
@@ -127,6 +127,7 @@
   logic [2:0]           cfg_threshold;
   logic [5:0][9:0]      cfg_bend_scale;
   logic [5:0][2:0]      cfg_bend_tol;
+  logic [3:0]           cfg_link_enable;
   logic                 reg_wr_en;
   logic [11:0]          reg_wr_addr;
   logic [31:0]          reg_wr_data;
@@ -194,6 +195,7 @@
       .evt_open      (evt_open),
       .evt_parity    (evt_parity),
       .overflow_clear(overflow_clear[i]),
+      .link_enable   (cfg_link_enable[i]),
       .store_wr_en   (store_wr_en[i]),
       .store_wr_addr (store_wr_addr[i]),
       .store_wr_data (store_wr_data[i]),
@@ -389,6 +391,7 @@
     .cfg_threshold      (cfg_threshold),
     .cfg_bend_scale     (cfg_bend_scale),
     .cfg_bend_tol       (cfg_bend_tol),
+    .cfg_link_enable    (cfg_link_enable),
     .drop_count         (drop_count),
     .overflow_count     (overflow_count),
     .cand_overflow_count(cand_overflow_count),
