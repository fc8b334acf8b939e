`timescale 1ns/1ps

module htf_xprop_tb;

  import htf_model_pkg::make_stub;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic [63:0] stub_data [4];
  logic [3:0]  stub_valid;
  logic        stub_sync;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [15:0] scan_out;

  htf_sector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stub0_data   (stub_data[0]),
    .stub0_valid  (stub_valid[0]),
    .stub1_data   (stub_data[1]),
    .stub1_valid  (stub_valid[1]),
    .stub2_data   (stub_data[2]),
    .stub2_valid  (stub_valid[2]),
    .stub3_data   (stub_data[3]),
    .stub3_valid  (stub_valid[3]),
    .stub_sync    (stub_sync),
    .trk_data     (trk_data),
    .trk_valid    (trk_valid),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  int cycle;
  int checked;
  int words;
  bit judge;
  bit skip_reset;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.3545;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.3545;
      clk = 1'b0;
    end
  end

  // control outputs, and data while its valid is high
  always @(negedge clk) begin
    cycle++;
    if (judge) begin
      checked++;
      if ($isunknown({trk_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        $error("cycle %0d: unknown control output: trk_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
               cycle, trk_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        $finish;
      end
      if (trk_valid === 1'b1) begin
        words++;
        if ($isunknown(trk_data)) begin
          $error("cycle %0d: unknown trk_data %h", cycle, trk_data);
          $finish;
        end
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        $error("cycle %0d: unknown read data %h %b", cycle, s_axi_rdata, s_axi_rresp);
        $finish;
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        $error("cycle %0d: unknown write response %b", cycle, s_axi_bresp);
        $finish;
      end
    end
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(negedge clk);
      if (s_axi_awready === 1'b1) break;
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic axi_read(logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(negedge clk);
      if (s_axi_arready === 1'b1) break;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic stub_cycle(logic [3:0] valid, logic [63:0] word, bit sync);
    for (int link = 0; link < 4; link++) stub_data[link] = word ^ (64'(link) << 37);
    stub_valid = valid;
    stub_sync = sync;
    @(negedge clk);
    stub_valid = '0;
    stub_sync = 1'b0;
  endtask

  initial begin
    cycle = 0;
    checked = 0;
    words = 0;
    judge = 1'b0;
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    axi_rst_n = skip_reset;
    stub_valid = '0;
    stub_sync = 1'b0;
    for (int link = 0; link < 4; link++) stub_data[link] = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'b1111;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // the outputs are judged from the third edge in reset on
    repeat (3) @(negedge clk);
    judge = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    axi_read(12'h000);
    axi_read(12'h190);
    axi_write(12'h010, 32'd4);
    axi_write(12'h044, 32'd1);

    // one event with a six-layer cell in columns 13 to 15, and a few more stubs
    stub_cycle(4'b0001, make_stub(0, 0, 2048, 0), 1'b1);
    for (int layer = 1; layer < 6; layer++) stub_cycle(4'b0001, make_stub(layer, 0, 2048, 0), 1'b0);
    for (int slot = 0; slot < 40; slot++) stub_cycle(4'(slot), {$urandom, $urandom} & 64'h0007_ffff_ffff_fffd, 1'b0);
    repeat (600) @(negedge clk);

    // the closing sync, then its readout
    stub_cycle(4'b0000, 64'd0, 1'b1);
    axi_read(12'h100);
    repeat (500) @(negedge clk);
    axi_read(12'h190);

    if (words == 0) $error("no word left the fitter link");
    $display("xprop: %0d cycles judged, %0d fitter words", checked, words);
    $display("TEST PASS");
    $finish;
  end

endmodule
