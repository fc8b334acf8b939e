diff --git a/design.json b/design.json
index 82956b9..4af43d7 100644
--- a/design.json
+++ b/design.json
@@ -59,7 +59,9 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=reset_both",
-      "+test=random"
+      "+test=random",
+      "+test=links",
+      "+test=banks"
     ],
     "seconds": 20,
     "timescale": "1ns/1ps"
diff --git a/model/htf_model_pkg.sv b/model/htf_model_pkg.sv
index a2d5b32..30177e4 100644
--- a/model/htf_model_pkg.sv
+++ b/model/htf_model_pkg.sv
@@ -30,6 +30,7 @@ package htf_model_pkg;
   localparam int ADDR_ID = 'h000;
   localparam int ADDR_PARAMS = 'h004;
   localparam int ADDR_THRESHOLD = 'h010;
+  localparam int ADDR_LINK_ENABLE = 'h014;
   localparam int ADDR_BEND_SCALE = 'h020;
   localparam int ADDR_BEND_TOL = 'h040;
   localparam int ADDR_DROP_COUNT = 'h100;
@@ -201,6 +202,7 @@ package htf_model_pkg;
   class htf_event;
     int number;
     int threshold;
+    logic [3:0] link_enable;
     int bend_scale [NUM_LAYERS];
     int bend_tol [NUM_LAYERS];
     longint open_cycle;
@@ -263,6 +265,7 @@ package htf_model_pkg;
 
     // configuration registers on axi_clk
     int threshold;
+    logic [3:0] link_enable;
     int bend_scale [NUM_LAYERS];
     int bend_tol [NUM_LAYERS];
 
@@ -278,6 +281,7 @@ package htf_model_pkg;
     int counter [NUM_COUNTERS];
     int pending_count [NUM_COUNTERS][8];
     longint clear_edge [NUM_COUNTERS];
+    int clear_count [NUM_COUNTERS];
 
     // candidate overflow while a readout may still add to it
     bit cand_window;
@@ -312,6 +316,7 @@ package htf_model_pkg;
     int total_events;
     int total_candidates;
     int total_overflow_stubs;
+    int total_ignored_stubs;
     int max_readout_cycles;
 
     function new();
@@ -334,11 +339,13 @@ package htf_model_pkg;
       total_events = 0;
       total_candidates = 0;
       total_overflow_stubs = 0;
+      total_ignored_stubs = 0;
       max_readout_cycles = 0;
     endfunction
 
     function void reset_axi();
       threshold = 4;
+      link_enable = 4'hf;
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         bend_scale[layer] = scale_reset(layer);
         bend_tol[layer] = tol_reset(layer);
@@ -355,6 +362,7 @@ package htf_model_pkg;
       for (int index = 0; index < NUM_COUNTERS; index++) begin
         counter[index] = 0;
         clear_edge[index] = -1;
+        clear_count[index] = 0;
         for (int slot = 0; slot < 8; slot++) pending_count[index][slot] = 0;
       end
       cand_window = 1'b0;
@@ -388,7 +396,10 @@ package htf_model_pkg;
       bit clear;
       for (int index = 0; index < NUM_COUNTERS; index++) begin
         clear = (clear_edge[index] == cycle);
-        if (clear) clear_edge[index] = -1;
+        if (clear) begin
+          clear_edge[index] = -1;
+          clear_count[index] = pending_count[index][cycle % 8];
+        end
         counter[index] = saturate((clear ? 0 : counter[index]) + pending_count[index][cycle % 8]);
         pending_count[index][cycle % 8] = 0;
         if (index == COUNTER_CAND && cand_window) update_cand_window(clear);
@@ -489,6 +500,8 @@ package htf_model_pkg;
         options.push_back(32'(NUM_COLUMNS) | (32'(NUM_BANKS) << 8));
       end else if (offset == ADDR_THRESHOLD) begin
         options.push_back(32'(threshold));
+      end else if (offset == ADDR_LINK_ENABLE) begin
+        options.push_back(32'(link_enable));
       end else if (offset >= ADDR_BEND_SCALE && offset < ADDR_BEND_SCALE + 4 * NUM_LAYERS) begin
         options.push_back(32'(bend_scale[(offset - ADDR_BEND_SCALE) / 4]));
       end else if (offset >= ADDR_BEND_TOL && offset < ADDR_BEND_TOL + 4 * NUM_LAYERS) begin
@@ -515,6 +528,10 @@ package htf_model_pkg;
         threshold = int'(data);
         return RESP_OKAY;
       end
+      if (offset == ADDR_LINK_ENABLE) begin
+        link_enable = data[3:0];
+        return RESP_OKAY;
+      end
       if (offset >= ADDR_BEND_SCALE && offset < ADDR_BEND_SCALE + 4 * NUM_LAYERS) begin
         bend_scale[(offset - ADDR_BEND_SCALE) / 4] = int'(data[9:0]);
         return RESP_OKAY;
@@ -631,7 +648,7 @@ package htf_model_pkg;
       if (open_event == null) return 0;
       clear_requests();
       for (int link = 0; link < NUM_LINKS; link++) begin
-        if (valid[link]) make_requests(open_event, link, 0, data[link]);
+        if (valid[link] && open_event.link_enable[link]) make_requests(open_event, link, 0, data[link]);
       end
       for (int bank = 0; bank < NUM_BANKS; bank++) begin
         free = QUEUE_DEPTH - bank_queue[bank].items.size();
@@ -750,6 +767,7 @@ package htf_model_pkg;
         open_event = new(event_count);
         open_event.open_cycle = cycle;
         open_event.threshold = threshold;
+        open_event.link_enable = link_enable;
         for (int layer = 0; layer < NUM_LAYERS; layer++) begin
           open_event.bend_scale[layer] = bend_scale[layer];
           open_event.bend_tol[layer] = bend_tol[layer];
@@ -764,6 +782,11 @@ package htf_model_pkg;
       clear_requests();
       for (int link = 0; link < NUM_LINKS; link++) begin
         if (!valid[link]) continue;
+        // ignored on a link that the event disabled
+        if (open_event != null && !open_event.link_enable[link]) begin
+          total_ignored_stubs++;
+          continue;
+        end
         if (open_event == null || open_event.stub_count[link] >= MAX_STUBS) begin
           schedule_count(COUNTER_OVERFLOW + link, cycle + OVERFLOW_DELAY, 1);
           total_overflow_stubs++;
diff --git a/rtl/htf_csr.sv b/rtl/htf_csr.sv
index 4935502..f8bc6f6 100644
--- a/rtl/htf_csr.sv
+++ b/rtl/htf_csr.sv
@@ -19,6 +19,7 @@ module htf_csr
   output logic [2:0]                  cfg_threshold,
   output logic [5:0][9:0]             cfg_bend_scale,
   output logic [5:0][2:0]             cfg_bend_tol,
+  output logic [3:0]                  cfg_link_enable,
   input  logic [NUM_COLUMNS/2-1:0][15:0] drop_count,
   input  logic [3:0][15:0]            overflow_count,
   input  logic [15:0]                 cand_overflow_count,
@@ -39,7 +40,8 @@ module htf_csr
     REG_THRESHOLD,
     REG_BEND_SCALE,
     REG_BEND_TOL,
-    REG_COUNTER
+    REG_COUNTER,
+    REG_LINK_ENABLE
   } register_t;
 
   typedef struct packed {
@@ -71,7 +73,7 @@ module htf_csr
       REG_THRESHOLD: begin
         reg_wr_error = !write_threshold_valid;
       end
-      REG_BEND_SCALE, REG_BEND_TOL: begin
+      REG_BEND_SCALE, REG_BEND_TOL, REG_LINK_ENABLE: begin
         reg_wr_error = 1'b0;
       end
       REG_COUNTER: begin
@@ -92,6 +94,7 @@ module htf_csr
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_threshold <= THRESHOLD_RESET;
+      cfg_link_enable <= LINK_ENABLE_RESET;
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         cfg_bend_scale[layer] <= BEND_SCALE_RESET[layer];
         cfg_bend_tol[layer] <= BEND_TOL_RESET[layer];
@@ -100,6 +103,9 @@ module htf_csr
       if (write_target.kind == REG_THRESHOLD) begin
         cfg_threshold <= reg_wr_data[2:0];
       end
+      if (write_target.kind == REG_LINK_ENABLE) begin
+        cfg_link_enable <= reg_wr_data[3:0];
+      end
       for (int layer = 0; layer < NUM_LAYERS; layer++) begin
         if (write_target.kind == REG_BEND_SCALE && write_target.index == 5'(layer)) begin
           cfg_bend_scale[layer] <= reg_wr_data[9:0];
@@ -141,6 +147,9 @@ module htf_csr
       REG_THRESHOLD: begin
         reg_rd_data = {29'd0, cfg_threshold};
       end
+      REG_LINK_ENABLE: begin
+        reg_rd_data = {28'd0, cfg_link_enable};
+      end
       REG_BEND_SCALE: begin
         reg_rd_data = {22'd0, cfg_bend_scale[read_target.index[2:0]]};
       end
@@ -171,6 +180,8 @@ module htf_csr
       target.kind = REG_PARAMS;
     end else if (word == ADDR_THRESHOLD[11:2]) begin
       target.kind = REG_THRESHOLD;
+    end else if (word == ADDR_LINK_ENABLE[11:2]) begin
+      target.kind = REG_LINK_ENABLE;
     end else if (word >= ADDR_BEND_SCALE[11:2] && word < ADDR_BEND_SCALE[11:2] + 10'(NUM_LAYERS)) begin
       target.kind = REG_BEND_SCALE;
       target.index = 5'(word - ADDR_BEND_SCALE[11:2]);
diff --git a/rtl/htf_link_in.sv b/rtl/htf_link_in.sv
index ecdee6b..c346be7 100644
--- a/rtl/htf_link_in.sv
+++ b/rtl/htf_link_in.sv
@@ -17,6 +17,7 @@ module htf_link_in
   input  logic        evt_open,
   input  logic        evt_parity,
   input  logic        overflow_clear,
+  input  logic        link_enable,
 
   // stub store write port
   output logic        store_wr_en,
@@ -38,6 +39,9 @@ module htf_link_in
 
   logic [50:0]           port_data;
   logic                  port_valid;
+  logic                  event_enable;
+  logic                  link_on;
+  logic                  port_on;
   logic [INDEX_BITS:0]   stub_count;
   logic [INDEX_BITS:0]   stub_index;
   logic                  stub_dropped;
@@ -58,9 +62,22 @@ module htf_link_in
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
@@ -74,8 +91,8 @@ module htf_link_in
   end
 
   // overflow count and flags
-  assign stub_dropped = port_valid & ~lk_valid;
-  assign event_overflow = port_valid & evt_open & stub_index[INDEX_BITS];
+  assign stub_dropped = port_on & ~lk_valid;
+  assign event_overflow = port_on & evt_open & stub_index[INDEX_BITS];
   assign event_keep = ~({evt_parity, ~evt_parity} & {2{evt_accept}});
 
   always_ff @(posedge clk) begin
diff --git a/rtl/htf_pkg.sv b/rtl/htf_pkg.sv
index 906bfe1..f284972 100644
--- a/rtl/htf_pkg.sv
+++ b/rtl/htf_pkg.sv
@@ -23,6 +23,7 @@ package htf_pkg;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PARAMS = 12'h004;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
+  localparam logic [11:0] ADDR_LINK_ENABLE = 12'h014;
   localparam logic [11:0] ADDR_BEND_SCALE = 12'h020;
   localparam logic [11:0] ADDR_BEND_TOL = 12'h040;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h100;
@@ -32,6 +33,7 @@ package htf_pkg;
 
   // reset values
   localparam logic [2:0] THRESHOLD_RESET = 3'd4;
+  localparam logic [3:0] LINK_ENABLE_RESET = 4'hf;
   localparam logic [9:0] BEND_SCALE_RESET [NUM_LAYERS] = '{10'd224, 10'd240, 10'd256, 10'd272, 10'd288, 10'd304};
   localparam logic [2:0] BEND_TOL_RESET [NUM_LAYERS] = '{3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2};
 
diff --git a/rtl/htf_sector.sv b/rtl/htf_sector.sv
index e86b263..65584b6 100644
--- a/rtl/htf_sector.sv
+++ b/rtl/htf_sector.sv
@@ -127,6 +127,7 @@ module htf_sector #(
   logic [2:0]           cfg_threshold;
   logic [5:0][9:0]      cfg_bend_scale;
   logic [5:0][2:0]      cfg_bend_tol;
+  logic [3:0]           cfg_link_enable;
   logic                 reg_wr_en;
   logic [11:0]          reg_wr_addr;
   logic [31:0]          reg_wr_data;
@@ -194,6 +195,7 @@ module htf_sector #(
       .evt_open      (evt_open),
       .evt_parity    (evt_parity),
       .overflow_clear(overflow_clear[i]),
+      .link_enable   (cfg_link_enable[i]),
       .store_wr_en   (store_wr_en[i]),
       .store_wr_addr (store_wr_addr[i]),
       .store_wr_data (store_wr_data[i]),
@@ -389,6 +391,7 @@ module htf_sector #(
     .cfg_threshold      (cfg_threshold),
     .cfg_bend_scale     (cfg_bend_scale),
     .cfg_bend_tol       (cfg_bend_tol),
+    .cfg_link_enable    (cfg_link_enable),
     .drop_count         (drop_count),
     .overflow_count     (overflow_count),
     .cand_overflow_count(cand_overflow_count),
diff --git a/tb/htf_tb.sv b/tb/htf_tb.sv
index 4465e3c..83d1e11 100644
--- a/tb/htf_tb.sv
+++ b/tb/htf_tb.sv
@@ -981,6 +981,7 @@ module htf_tb;
       axi_write(address | random_range(0, 3), $urandom, 4'b1111, random_range(-2, 2), random_range(0, 2));
       if (address % 256 == 0) read_all_registers();
     end
+    axi_write(ADDR_LINK_ENABLE, 4'hf);
     read_all_registers();
 
     // each event keeps its own threshold and constants
@@ -1122,6 +1123,11 @@ module htf_tb;
     end
   endtask
 
+  // the clear left the count of its own edge
+  function automatic bit clear_counted(int index);
+    return model.clear_count[index] > 0;
+  endfunction
+
   task automatic test_counters();
     start_run();
     measure_write_latency();
@@ -1828,6 +1834,516 @@ module htf_tb;
     require(requests_held > 0, "a request presented while its channel's response was pending");
   endtask
 
+  // link enable
+
+  function automatic logic [3:0] all_but(int link);
+    return 4'hf & ~(4'b0001 << link);
+  endfunction
+
+  // at a falling clk edge, axi_clk is high when the last rising edge of clk was one of axi_clk
+  function automatic bit axi_edge_at(longint clk_edge);
+    return (((clk_edge - cycle) % 2) == 0) == (axi_clk === 1'b1);
+  endfunction
+
+  // both resets between the parts of the combined run, released again by start_run
+  task automatic restart_run();
+    settle_axi();
+    rst_n <= 1'b0;
+    assert_axi_reset();
+  endtask
+
+  // four layers on one cell, with layer i on link i
+  function automatic void put_four_link_cell(int column, int row);
+    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, column, row));
+  endfunction
+
+  task automatic four_link_cell(int column, int row);
+    put_four_link_cell(column, row);
+    tick();
+  endtask
+
+  function automatic void other_links_cell(int skipped, int column, int row);
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      if (link != skipped) put_stub(link, cell_stub(link, column, row));
+    end
+  endfunction
+
+  // cells of 3 to 6 layers and two four-link cells, then 70 stubs on link busy and on
+  // link other; the first 16 on busy each make two requests to bank 8, which drops
+  // requests if they are taken
+  task automatic link_traffic(int busy, int other, int column);
+    layered_cells(column, 4);
+    idle(4);
+    four_link_cell(column + 1, 20);
+    idle(4);
+    four_link_cell(column + 1, 24);
+    idle(8);
+    for (int slot = 0; slot < MAX_STUBS + 6; slot++) begin
+      put_stub(busy, (slot < 16) ? flood_stub(busy) : random_stub(7));
+      put_stub(other, random_stub());
+      for (int link = 0; link < NUM_LINKS; link++) begin
+        if (link != busy && link != other && $urandom_range(3) == 0) put_stub(link, random_stub());
+      end
+      tick();
+    end
+    idle(10);
+    axi_read(ADDR_STUB_OVERFLOW + 4 * busy);
+    axi_read(ADDR_STUB_OVERFLOW + 4 * other);
+    axi_read(ADDR_DROP_COUNT + 4 * 8);
+  endtask
+
+  task automatic link_enable_register();
+    logic [31:0] values [$];
+    axi_read(ADDR_LINK_ENABLE);
+    values = '{32'hffff_fff0, 32'h5a5a_a5a5, 32'h0000_0010, 32'h8000_000a, 32'h0000_0003, 32'hffff_ffff};
+    foreach (values[index]) begin
+      axi_write(ADDR_LINK_ENABLE | (index % 4), values[index]);
+      axi_read(ADDR_LINK_ENABLE | ((index + 1) % 4));
+    end
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axi_write(ADDR_LINK_ENABLE, 32'h0, 4'(strobe));
+      axi_read(ADDR_LINK_ENABLE);
+    end
+
+    // a read and a write of the register at one edge
+    for (int offset = 0; offset < 4; offset++) begin
+      fork
+        axi_write(ADDR_LINK_ENABLE, 4'(offset * 5 + 1));
+        begin
+          repeat (offset) @(negedge clk);
+          axi_read(ADDR_LINK_ENABLE);
+        end
+      join
+      axi_read(ADDR_LINK_ENABLE);
+    end
+    axi_write(ADDR_LINK_ENABLE, 4'hf);
+  endtask
+
+  task automatic test_link_alone();
+    int ignored;
+    start_run();
+    ignored = model.total_ignored_stubs;
+    link_enable_register();
+    configure_layers(0, 5, 512, 0);
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      axi_write(ADDR_LINK_ENABLE, all_but(link));
+      axi_read(ADDR_LINK_ENABLE);
+      sync_event();
+      link_traffic(link, (link + 1) % NUM_LINKS, 2 + 6 * link);
+    end
+    axi_write(ADDR_LINK_ENABLE, 4'hf);
+    sync_event();
+    link_traffic(0, 1, 26);
+    close_and_drain();
+    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+    require(model.total_ignored_stubs - ignored >= NUM_LINKS * (MAX_STUBS + 6), "70 stubs ignored on each disabled link");
+  endtask
+
+  // a LINK_ENABLE write whose handshake lands delta clk edges after the edge that samples a sync.
+  // link presents cell rows 8 (the cycle before the sync), 12 (with the sync) and 16, and the
+  // other links complete each cell to four layers, so that each is a candidate only with link.
+  task automatic write_at_sync(logic [3:0] value, int delta, int link, int column);
+    longint sync_edge;
+    longint start_edge;
+    wait_sync_window();
+    sync_edge = next_edge() + 12;
+    if (axi_edge_at(sync_edge) != (delta % 2 == 0)) sync_edge++;
+    start_edge = sync_edge + delta - write_latency;
+    if (start_edge < next_edge()) fail($sformatf("write for edge %0d cannot start at %0d", sync_edge + delta, start_edge));
+    note($sformatf("link %0d set to %0d by a write %0d edges after the sync at %0d", link, value[link], delta, sync_edge));
+    while (next_edge() <= sync_edge + 8) begin
+      if (next_edge() == start_edge) begin
+        fork
+          axi_write(ADDR_LINK_ENABLE, value);
+        join_none
+      end
+      case (next_edge() - sync_edge)
+        -6: other_links_cell(link, column, 8);
+        -1: put_stub(link, cell_stub(link, column, 8));
+        0: begin
+          next_sync = 1'b1;
+          put_stub(link, cell_stub(link, column, 12));
+        end
+        2: other_links_cell(link, column, 12);
+        6: put_four_link_cell(column, 16);
+        default: ;
+      endcase
+      tick();
+    end
+    while (write_busy) tick();
+    if (last_write_edge != sync_edge + delta) begin
+      fail($sformatf("write handshake at %0d, planned %0d for the sync at %0d", last_write_edge, sync_edge + delta, sync_edge));
+    end
+  endtask
+
+  task automatic test_link_boundary();
+    int deltas [7] = '{-2, 0, 2, -3, -1, 1, 3};
+    int link;
+    logic [3:0] old_enable;
+    logic [3:0] new_enable;
+    int ignored;
+    start_run();
+    ignored = model.total_ignored_stubs;
+    measure_write_latency();
+    configure_layers(0, 5, 512, 0);
+    for (int direction = 0; direction < 2; direction++) begin
+      for (int turn = 0; turn < 7; turn++) begin
+        link = (turn + direction) % NUM_LINKS;
+        old_enable = direction ? all_but(link) : 4'hf;
+        new_enable = direction ? 4'hf : all_but(link);
+        axi_write(ADDR_LINK_ENABLE, old_enable);
+        sync_event();
+        write_at_sync(new_enable, deltas[turn], link, 2 + 4 * turn + direction);
+        axi_read(ADDR_LINK_ENABLE);
+      end
+    end
+    axi_write(ADDR_LINK_ENABLE, 4'hf);
+    close_and_drain();
+    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+    require(model.total_ignored_stubs - ignored == 3 * 7, "two stubs ignored after each disabling write and one before each enabling write");
+  endtask
+
+  task automatic test_link_overflow();
+    longint planned;
+    int overflows;
+    start_run();
+    measure_write_latency();
+    configure_layers(0, 5, 512, 0);
+    overflows = model.total_overflow_stubs;
+
+    // 64 stubs on link 2, of which stub 10 completes a four-link cell
+    sync_event();
+    for (int slot = 0; slot < MAX_STUBS; slot++) begin
+      if (slot == 10) begin
+        put_four_link_cell(5, 9);
+      end else begin
+        put_stub(2, random_stub());
+        if (slot % 4 == 0) put_stub(slot % 8 == 0 ? 0 : 3, random_stub());
+      end
+      idle(3);
+    end
+
+    // link 2 disabled by a write whose handshake is at the edge that samples the 65th stub
+    while (axi_clk !== 1'b1) tick();
+    planned = next_edge() + write_latency;
+    fork
+      axi_write(ADDR_LINK_ENABLE, all_but(2));
+    join_none
+    while (next_edge() < planned) tick();
+    put_stub(2, random_stub());
+    put_stub(1, random_stub());
+    tick();
+    for (int slot = 0; slot < 5; slot++) begin
+      put_stub(2, random_stub());
+      tick();
+    end
+    while (write_busy) tick();
+    if (last_write_edge != planned) fail($sformatf("write handshake at %0d, planned %0d", last_write_edge, planned));
+    idle(4);
+    axi_read(ADDR_STUB_OVERFLOW + 8);
+    axi_read(ADDR_LINK_ENABLE);
+    require(model.total_overflow_stubs - overflows == 6, "stubs 65 to 70 on link 2 dropped after the write");
+
+    // the next event has link 2 disabled, and 70 stubs there count nothing
+    sync_event();
+    put_four_link_cell(5, 9);
+    tick();
+    for (int slot = 0; slot < MAX_STUBS + 6; slot++) begin
+      put_stub(2, random_stub());
+      if (slot % 3 == 0) put_stub(slot % 2, random_stub());
+      tick();
+    end
+    idle(4);
+    axi_read(ADDR_STUB_OVERFLOW + 8);
+    axi_write(ADDR_LINK_ENABLE, 4'hf);
+    close_and_drain();
+    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+    require(model.total_overflow_stubs - overflows == 6, "no overflow on link 2 once disabled");
+  endtask
+
+  task automatic test_link_all_off();
+    int ignored;
+    int overflows;
+    start_run();
+    ignored = model.total_ignored_stubs;
+    configure_layers(0, 5, 512, 0);
+    axi_write(ADDR_LINK_ENABLE, 32'hffff_fff0);
+    for (int round = 0; round < 2; round++) begin
+      // stubs with no open event are counted, though every link is disabled
+      axi_read(ADDR_LINK_ENABLE);
+      overflows = model.total_overflow_stubs;
+      for (int slot = 0; slot < 6; slot++) begin
+        for (int link = 0; link < NUM_LINKS; link++) if ((slot + link) % 2 == 0) put_stub(link, random_stub());
+        tick();
+      end
+      idle(2);
+      for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+      require(model.total_overflow_stubs - overflows == 12, "stubs before the first sync counted with every link disabled");
+
+      // two events with every link disabled, from a stub in the sync's own cycle on
+      for (int number = 0; number < 2; number++) begin
+        wait_sync_window();
+        put_four_link_cell(3 + 8 * number, 6);
+        sync_event();
+        link_traffic(number, 2 + number, 10 + 8 * number);
+        flood(16);
+      end
+      axi_write(ADDR_LINK_ENABLE, 4'hf);
+      close_and_drain();
+      for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+      for (int bank = 0; bank < NUM_BANKS; bank++) axi_read(ADDR_DROP_COUNT + 4 * bank);
+
+      // a core reset leaves the register as it is
+      if (round == 0) begin
+        axi_write(ADDR_LINK_ENABLE, 0);
+        core_reset_pulse(2);
+        wait_core_release();
+      end
+    end
+    require(model.total_ignored_stubs - ignored >= 4 * (2 * (MAX_STUBS + 6) + 16 * NUM_LINKS), "every stub ignored in the disabled events");
+  endtask
+
+  task automatic test_link_reenable();
+    int overflows;
+    int ignored;
+    start_run();
+    configure_layers(0, 5, 512, 0);
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      axi_write(ADDR_LINK_ENABLE, all_but(link));
+      sync_event();
+      link_traffic(link, (link + 2) % NUM_LINKS, 3 + 6 * link);
+      // enabled again during the event, which keeps the link disabled
+      axi_write(ADDR_LINK_ENABLE, 4'hf);
+      axi_read(ADDR_LINK_ENABLE);
+      ignored = model.total_ignored_stubs;
+      four_link_cell(3 + 6 * link, 28);
+      for (int slot = 0; slot < MAX_STUBS + 6; slot++) begin
+        put_stub(link, random_stub());
+        tick();
+      end
+      idle(2);
+      axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+      require(model.total_ignored_stubs - ignored == MAX_STUBS + 7, "the link disabled to the end of its event");
+
+      // the next event takes the link again, with indices from 0 and an overflow after 64
+      overflows = model.total_overflow_stubs;
+      sync_event();
+      link_traffic((link + 1) % NUM_LINKS, link, 4 + 6 * link);
+      require(model.total_overflow_stubs - overflows >= 6, "the link overflows again once enabled");
+    end
+
+    // an AXI reset enables every link
+    axi_write(ADDR_LINK_ENABLE, 32'h0000_0005);
+    sync_event();
+    link_traffic(1, 0, 8);
+    axi_reset_pulse(4);
+    wait_axi_release();
+    axi_read(ADDR_LINK_ENABLE);
+    sync_event();
+    link_traffic(3, 1, 14);
+
+    // an event accepted during an AXI reset takes every link
+    axi_write(ADDR_LINK_ENABLE, 0);
+    wait_sync_window();
+    idle(2);
+    while (axi_clk !== 1'b0) tick();
+    assert_axi_reset();
+    tick();
+    tick();
+    next_sync = 1'b1;
+    put_four_link_cell(20, 11);
+    tick();
+    tick();
+    axi_rst_n <= 1'b1;
+    four_link_cell(21, 12);
+    wait_axi_release();
+    axi_read(ADDR_LINK_ENABLE);
+    link_traffic(2, 3, 24);
+    close_and_drain();
+    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+  endtask
+
+  // the five link enable runs in one simulation, for the run count of sign-off's bench
+  task automatic test_links();
+    test_link_alone();
+    restart_run();
+    test_link_boundary();
+    restart_run();
+    test_link_overflow();
+    restart_run();
+    test_link_all_off();
+    restart_run();
+    test_link_reenable();
+  endtask
+
+  // bank queues and scanners, bank by bank
+
+  // four links fill the queue of the bank to 7 entries, then the stub of link drops its write to the
+  // upper row. a ninth write follows, so that the next trial starts one queue entry further on.
+  task automatic single_drop(int bank, int link, int column);
+    for (int index = 0; index < NUM_LINKS; index++) begin
+      put_stub(index, (index < 3) ? pair_stub(index, 2 * bank, 4 * index) : cell_stub(index, 2 * bank, 4 * index));
+    end
+    tick();
+    put_stub(link, pair_stub(link, column, 20));
+    tick();
+    idle(10);
+    put_stub(0, cell_stub(0, 2 * bank, 28));
+    tick();
+  endtask
+
+  // layer 5 stubs of the links below link, with count writes in total to the even column of the bank
+  task automatic lower_writes(int bank, int link, int count);
+    for (int index = 0; index < link && count > 0; index++) begin
+      put_stub(index, (count >= 2) ? pair_stub(5, 2 * bank, 2 + 3 * index) : cell_stub(5, 2 * bank, 2 + 3 * index));
+      count -= (count >= 2) ? 2 : 1;
+    end
+  endtask
+
+  // rows 15 and 16 of column 2 * bank and rows 16 and 17 of the next column, with bend_scale 512 and bend_tol 1
+  function automatic logic [63:0] quad_stub(int layer, int bank);
+    return make_stub(layer, 2 * bank - NUM_COLUMNS / 2, 4095, 1024 - (2 * bank + 1 - NUM_COLUMNS / 2) * phi_step(4095),
+                     random_z(), random_reserved());
+  endfunction
+
+  function automatic bit quad_requests(logic [63:0] word, int bank);
+    int columns [$];
+    int rows [$];
+    int even;
+    int odd;
+    even = 0;
+    odd = 0;
+    stub_cells(word, 512, 1, columns, rows);
+    foreach (columns[item]) begin
+      if (columns[item] == 2 * bank) even++;
+      if (columns[item] == 2 * bank + 1) odd++;
+    end
+    return even == 2 && odd == 2;
+  endfunction
+
+  task automatic test_banks();
+    int drops;
+    logic [63:0] word;
+
+    start_run();
+    configure_layers(0, 3, 512, 0);
+
+    // the only drop of an event, for each bank, link, column and event half. each trial moves the queue
+    // head on by one entry, so the trials of a bank drop at every queue position.
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      for (int link = 0; link < NUM_LINKS; link++) begin
+        for (int trial = 0; trial < 4; trial++) begin
+          sync_event();
+          drops = model.total_drops;
+          single_drop(bank, link, 2 * bank + trial / 2);
+          require(model.total_drops == drops + 1 && model.open_event.dropped,
+                  $sformatf("one drop in bank %0d from link %0d", bank, link));
+        end
+      end
+    end
+
+    // drops from every link in every bank early in an event, after an event with none. the event before
+    // is read out after the drops, so a drop flagged in the wrong half shows in its trailer.
+    for (int round = 0; round < 4; round++) begin
+      sync_event();
+      while ((model.open_event.number + 1) % 2 != round % 2) sync_event();
+      sync_event();
+      drops = model.total_drops;
+      for (int bank = 0; bank < NUM_BANKS; bank++) begin
+        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, pair_stub(link, 2 * bank, 4 * link));
+        tick();
+        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, pair_stub(link, 2 * bank + round / 2, 20 + 2 * link));
+        tick();
+      end
+      require(model.total_drops == drops + 8 * NUM_BANKS, "eight drops in every bank");
+    end
+
+    // each link writes four cells of every bank with one stub, after 0 to 4 writes of the links below it
+    // in the same cycle. layer 4 comes from link 0 again, so that a cell that lost one write is still a
+    // candidate and no longer a duplicate of the row below.
+    configure_layers(0, 4, 512, 1);
+    configure_layers(5, 5, 512, 0);
+    for (int ahead = 0; ahead <= 4; ahead++) begin
+      for (int half = 0; half < 2; half++) begin
+        sync_event();
+        drops = model.total_drops;
+        for (int bank = half; bank < NUM_BANKS; bank += 2) begin
+          for (int layer = 0; layer < 5; layer++) begin
+            word = quad_stub(layer, bank);
+            require(quad_requests(word, bank), $sformatf("two writes in each column of bank %0d", bank));
+            lower_writes(bank, layer % NUM_LINKS, ahead);
+            put_stub(layer % NUM_LINKS, word);
+            idle(9);
+          end
+        end
+        require(model.total_drops == drops, "four-write stubs without drops");
+      end
+    end
+
+    // duplicates in rows 1 of both columns of every bank
+    configure_layers(0, 4, 512, 0);
+    sync_event();
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      for (int column = 2 * bank; column < 2 * bank + 2; column++) begin
+        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, pair_stub(link, column, 0));
+        idle(9);
+      end
+    end
+
+    // row 31 of each odd column, then row 0 of each even column in the next event with the same
+    // links and indices. the scanner reads the first after the second, and the two words are equal.
+    for (int top = 1; top >= 0; top--) begin
+      sync_event();
+      for (int bank = 0; bank < NUM_BANKS; bank++) begin
+        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 2 * bank + top, top ? 31 : 0));
+        tick();
+      end
+    end
+    close_and_drain();
+    require(model.total_drops == 4 * NUM_BANKS * NUM_LINKS + 4 * 8 * NUM_BANKS, "no drops outside the drop trials");
+    require(model.seen_duplicates >= 5 * NUM_BANKS, "duplicates in every bank");
+    counter_clears();
+  endtask
+
+  // every drop and overflow counter cleared at an edge at which it counts
+  task automatic counter_clears();
+    // every drop counter cleared at an edge that counts
+    configure_layers(0, 3, 512, 7);
+    for (int first = 0; first < NUM_BANKS; first += 4) begin
+      sync_event();
+      fork
+        repeat (MAX_STUBS) begin
+          for (int link = 0; link < NUM_LINKS; link++) put_stub(link, drop_stub(link));
+          tick();
+        end
+        begin
+          repeat (12) @(negedge clk);
+          for (int bank = first; bank < first + 4; bank++) begin
+            clear_at_phase(ADDR_DROP_COUNT + 4 * bank, bank % 2, 0);
+            require(clear_counted(COUNTER_DROP + bank), $sformatf("drop in bank %0d at the edge of its clear", bank));
+          end
+        end
+      join
+      idle(8);
+      for (int bank = first; bank < first + 4; bank++) axi_read(ADDR_DROP_COUNT + 4 * bank);
+    end
+
+    // every overflow counter cleared at an edge that counts
+    sync_event();
+    flood(MAX_STUBS);
+    fork
+      flood(60);
+      begin
+        repeat (4) @(negedge clk);
+        for (int link = 0; link < NUM_LINKS; link++) begin
+          clear_at_phase(ADDR_STUB_OVERFLOW + 4 * link, link % 2, 0);
+          require(clear_counted(COUNTER_OVERFLOW + link), $sformatf("overflow on link %0d at the edge of its clear", link));
+        end
+      end
+    join
+    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
+  endtask
+
   // run selection
 
   initial begin
@@ -1895,6 +2411,7 @@ module htf_tb;
       "workload": max_cycles = 20000;
       "readout": max_cycles = 70000;
       "saturation": max_cycles = 150000;
+      "banks": max_cycles = 250000;
       default: max_cycles = 60000;
     endcase
 
@@ -1909,6 +2426,13 @@ module htf_tb;
       "axi_reset": test_axi_reset();
       "reset_both": test_reset_both();
       "random": test_random();
+      "link_alone": test_link_alone();
+      "link_boundary": test_link_boundary();
+      "link_overflow": test_link_overflow();
+      "link_all_off": test_link_all_off();
+      "link_reenable": test_link_reenable();
+      "links": test_links();
+      "banks": test_banks();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
