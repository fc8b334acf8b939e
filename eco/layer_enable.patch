diff --git a/rtl/htf_csr.sv b/rtl/htf_csr.sv
index f8bc6f6..b020f75 100644
--- a/rtl/htf_csr.sv
+++ b/rtl/htf_csr.sv
@@ -20,6 +20,7 @@ module htf_csr
   output logic [5:0][9:0]             cfg_bend_scale,
   output logic [5:0][2:0]             cfg_bend_tol,
   output logic [3:0]                  cfg_link_enable,
+  output logic [5:0]                  cfg_layer_enable,
   input  logic [NUM_COLUMNS/2-1:0][15:0] drop_count,
   input  logic [3:0][15:0]            overflow_count,
   input  logic [15:0]                 cand_overflow_count,
@@ -33,7 +34,7 @@ module htf_csr
   localparam int NUM_BANKS = NUM_COLUMNS / 2;
   localparam int NUM_COUNTERS = NUM_BANKS + 6;
 
-  typedef enum logic [2:0] {
+  typedef enum logic [3:0] {
     REG_NONE,
     REG_ID,
     REG_PARAMS,
@@ -41,7 +42,8 @@ module htf_csr
     REG_BEND_SCALE,
     REG_BEND_TOL,
     REG_COUNTER,
-    REG_LINK_ENABLE
+    REG_LINK_ENABLE,
+    REG_LAYER_ENABLE
   } register_t;
 
   typedef struct packed {
@@ -73,7 +75,7 @@ module htf_csr
       REG_THRESHOLD: begin
         reg_wr_error = !write_threshold_valid;
       end
-      REG_BEND_SCALE, REG_BEND_TOL, REG_LINK_ENABLE: begin
+      REG_BEND_SCALE, REG_BEND_TOL, REG_LINK_ENABLE, REG_LAYER_ENABLE: begin
         reg_wr_error = 1'b0;
       end
       REG_COUNTER: begin
@@ -95,6 +97,7 @@ module htf_csr
     if (!rst_n) begin
       cfg_threshold <= THRESHOLD_RESET;
       cfg_link_enable <= LINK_ENABLE_RESET;
+      cfg_layer_enable <= LAYER_ENABLE_RESET;
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         cfg_bend_scale[layer] <= BEND_SCALE_RESET[layer];
         cfg_bend_tol[layer] <= BEND_TOL_RESET[layer];
@@ -106,6 +109,9 @@ module htf_csr
       if (write_target.kind == REG_LINK_ENABLE) begin
         cfg_link_enable <= reg_wr_data[3:0];
       end
+      if (write_target.kind == REG_LAYER_ENABLE) begin
+        cfg_layer_enable <= reg_wr_data[5:0];
+      end
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         if (write_target.kind == REG_BEND_SCALE && write_target.index == 5'(layer)) begin
           cfg_bend_scale[layer] <= reg_wr_data[9:0];
@@ -150,6 +156,9 @@ module htf_csr
       REG_LINK_ENABLE: begin
         reg_rd_data = {28'd0, cfg_link_enable};
       end
+      REG_LAYER_ENABLE: begin
+        reg_rd_data = {26'd0, cfg_layer_enable};
+      end
       REG_BEND_SCALE: begin
         reg_rd_data = {22'd0, cfg_bend_scale[read_target.index[2:0]]};
       end
@@ -182,6 +191,8 @@ module htf_csr
       target.kind = REG_THRESHOLD;
     end else if (word == ADDR_LINK_ENABLE[11:2]) begin
       target.kind = REG_LINK_ENABLE;
+    end else if (word == ADDR_LAYER_ENABLE[11:2]) begin
+      target.kind = REG_LAYER_ENABLE;
     end else if (word >= ADDR_BEND_SCALE[11:2] && word < ADDR_BEND_SCALE[11:2] + 10'(NUM_LAYERS)) begin
       target.kind = REG_BEND_SCALE;
       target.index = 5'(word - ADDR_BEND_SCALE[11:2]);
diff --git a/rtl/htf_event_ctl.sv b/rtl/htf_event_ctl.sv
index 0258bee..e70d2fc 100644
--- a/rtl/htf_event_ctl.sv
+++ b/rtl/htf_event_ctl.sv
@@ -7,12 +7,14 @@ module htf_event_ctl
   input  logic [2:0]       cfg_threshold,
   input  logic [5:0][9:0]  cfg_bend_scale,
   input  logic [5:0][2:0]  cfg_bend_tol,
+  input  logic [5:0]       cfg_layer_enable,
   input  logic             sync_error_clear,
   output logic             evt_accept,
   output logic             evt_open,
   output logic             evt_parity,
   output logic [5:0][9:0]  fill_bend_scale,
   output logic [5:0][2:0]  fill_bend_tol,
+  output logic [5:0]       fill_layer_enable,
   output logic             rd_start,
   output logic             rd_parity,
   output logic [15:0]      rd_event,
@@ -32,6 +34,7 @@ module htf_event_ctl
   logic [1:0][2:0]      threshold_copy;
   logic [1:0][5:0][9:0] bend_scale_copy;
   logic [1:0][5:0][2:0] bend_tol_copy;
+  logic [5:0]           layer_enable_copy;
 
   // port register
   always_ff @(posedge clk) begin
@@ -81,12 +84,14 @@ module htf_event_ctl
       threshold_copy[evt_parity] <= cfg_threshold;
       bend_scale_copy[evt_parity] <= cfg_bend_scale;
       bend_tol_copy[evt_parity] <= cfg_bend_tol;
+      layer_enable_copy <= cfg_layer_enable;
     end
   end
 
   // the stub that comes with an accepted sync already needs the new constants
   assign fill_bend_scale = evt_accept ? cfg_bend_scale : bend_scale_copy[open_parity];
   assign fill_bend_tol = evt_accept ? cfg_bend_tol : bend_tol_copy[open_parity];
+  assign fill_layer_enable = evt_accept ? cfg_layer_enable : layer_enable_copy;
 
   // closed event
   always_ff @(posedge clk) begin
diff --git a/rtl/htf_pkg.sv b/rtl/htf_pkg.sv
index f284972..5d26d07 100644
--- a/rtl/htf_pkg.sv
+++ b/rtl/htf_pkg.sv
@@ -24,6 +24,7 @@ package htf_pkg;
   localparam logic [11:0] ADDR_PARAMS = 12'h004;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
   localparam logic [11:0] ADDR_LINK_ENABLE = 12'h014;
+  localparam logic [11:0] ADDR_LAYER_ENABLE = 12'h018;
   localparam logic [11:0] ADDR_BEND_SCALE = 12'h020;
   localparam logic [11:0] ADDR_BEND_TOL = 12'h040;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h100;
@@ -34,6 +35,7 @@ package htf_pkg;
   // reset values
   localparam logic [2:0] THRESHOLD_RESET = 3'd4;
   localparam logic [3:0] LINK_ENABLE_RESET = 4'hf;
+  localparam logic [5:0] LAYER_ENABLE_RESET = 6'h3f;
   localparam logic [9:0] BEND_SCALE_RESET [NUM_LAYERS] = '{10'd224, 10'd240, 10'd256, 10'd272, 10'd288, 10'd304};
   localparam logic [2:0] BEND_TOL_RESET [NUM_LAYERS] = '{3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2};
 
diff --git a/rtl/htf_sector.sv b/rtl/htf_sector.sv
index 65584b6..0618458 100644
--- a/rtl/htf_sector.sv
+++ b/rtl/htf_sector.sv
@@ -65,6 +65,7 @@ module htf_sector #(
   logic                 evt_parity;
   logic [5:0][9:0]      fill_bend_scale;
   logic [5:0][2:0]      fill_bend_tol;
+  logic [5:0]           fill_layer_enable;
   logic                 rd_start;
   logic                 rd_parity;
   logic [15:0]          rd_event;
@@ -127,6 +128,7 @@ module htf_sector #(
   logic [2:0]           cfg_threshold;
   logic [5:0][9:0]      cfg_bend_scale;
   logic [5:0][2:0]      cfg_bend_tol;
+  logic [5:0]           cfg_layer_enable;
   logic [3:0]           cfg_link_enable;
   logic                 reg_wr_en;
   logic [11:0]          reg_wr_addr;
@@ -166,12 +168,14 @@ module htf_sector #(
     .cfg_threshold   (cfg_threshold),
     .cfg_bend_scale  (cfg_bend_scale),
     .cfg_bend_tol    (cfg_bend_tol),
+    .cfg_layer_enable(cfg_layer_enable),
     .sync_error_clear(sync_error_clear),
     .evt_accept      (evt_accept),
     .evt_open        (evt_open),
     .evt_parity      (evt_parity),
     .fill_bend_scale (fill_bend_scale),
     .fill_bend_tol   (fill_bend_tol),
+    .fill_layer_enable(fill_layer_enable),
     .rd_start        (rd_start),
     .rd_parity       (rd_parity),
     .rd_event        (rd_event),
@@ -219,6 +223,7 @@ module htf_sector #(
       .lk_parity      (lk_parity[i]),
       .fill_bend_scale(fill_bend_scale),
       .fill_bend_tol  (fill_bend_tol),
+      .fill_layer_enable(fill_layer_enable),
       .bc_valid       (bc_valid[i]),
       .bc_parity      (bc_parity[i]),
       .bc_layer       (bc_layer[i]),
@@ -391,6 +396,7 @@ module htf_sector #(
     .cfg_threshold      (cfg_threshold),
     .cfg_bend_scale     (cfg_bend_scale),
     .cfg_bend_tol       (cfg_bend_tol),
+    .cfg_layer_enable   (cfg_layer_enable),
     .cfg_link_enable    (cfg_link_enable),
     .drop_count         (drop_count),
     .overflow_count     (overflow_count),
diff --git a/rtl/htf_transform.sv b/rtl/htf_transform.sv
index d0cc1f1..4a4d2b1 100644
--- a/rtl/htf_transform.sv
+++ b/rtl/htf_transform.sv
@@ -18,6 +18,7 @@ module htf_transform
   // constants of the stub's event
   input  logic [NUM_LAYERS-1:0][9:0] fill_bend_scale,
   input  logic [NUM_LAYERS-1:0][2:0] fill_bend_tol,
+  input  logic [NUM_LAYERS-1:0]      fill_layer_enable,
 
   // broadcast to the column units
   output logic                       bc_valid,
@@ -41,6 +42,8 @@ module htf_transform
   logic [11:0]                   stub_r;
   logic [9:0]                    bend_scale;
   logic [2:0]                    bend_tol;
+  logic                          layer_on;
+  logic [2:0]                    voting_layer;
   logic [BOOTH_DIGITS-1:0]       booth_negative;
   logic [BOOTH_DIGITS-1:0]       booth_double;
   logic [BOOTH_DIGITS-1:0]       booth_zero;
@@ -101,6 +104,18 @@ module htf_transform
     end
   end
 
+  // a disabled layer goes on as layer 6 or 7, which cast no vote
+  always_comb begin
+    layer_on = 1'b1;
+    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
+      if (stub_layer == 3'(layer)) begin
+        layer_on = fill_layer_enable[layer];
+      end
+    end
+  end
+
+  assign voting_layer = {stub_layer[2:1] | {2{~layer_on}}, stub_layer[0]};
+
   // radix-4 Booth digits of the bend, each a select of 0, scale or twice scale and an inversion
   always_comb begin
     for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
@@ -146,7 +161,7 @@ module htf_transform
 
   always_ff @(posedge pipe_clk) begin
     t1_parity <= lk_parity;
-    t1_layer <= stub_layer;
+    t1_layer <= voting_layer;
     t1_pointer <= lk_pointer;
     t1_phi <= lk_data[36:21];
     t1_r3 <= r3;
