`timescale 1ns/1ps

module htf_latency_tb;

  import htf_model_pkg::*;

  // the stub under test (layer 0, bend 0, r 4095, phi -1 with the reset constants)
  // writes rows 15 and 16 of the centre column and rows 16 and 17 of the next, both in the centre bank
  localparam int BANK = NUM_BANKS / 2;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic [63:0] stub_data [NUM_LINKS];
  logic [3:0]  stub_valid;
  logic        stub_sync;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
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
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  longint cycle;
  longint stub_edge;
  longint last_write_edge;
  int writes [NUM_BANKS];
  logic [6:0] addresses [$];
  int limit;
  int errors;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  logic [NUM_BANKS-1:0] bank_write;
  logic [6:0] bank_address [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_watch
    assign bank_write[bank] = dut.g_bank[bank].u_bank_ram.wr_en;
    assign bank_address[bank] = dut.g_bank[bank].u_bank_ram.wr_addr;
  end

  // a write is stored at the edge that samples wr_en high at the macro. the stub is on the
  // port in cycle n and sampled at edge n, so a last write stored at edge m counts m - n + 1
  // cycles (edges n to m).
  always @(posedge clk) begin
    cycle++;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (stub_edge > 0 && bank_write[bank] === 1'b1) begin
        writes[bank]++;
        if (bank == BANK) begin
          last_write_edge = cycle;
          addresses.push_back(bank_address[bank]);
        end
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  initial begin
    int columns [$];
    int rows [$];
    int expected [NUM_BANKS];
    int latency;
    logic [63:0] stub;
    logic [5:0] location;
    bit found;

    cycle = 0;
    stub_edge = 0;
    last_write_edge = 0;
    errors = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      writes[bank] = 0;
      expected[bank] = 0;
    end
    if (!$value$plusargs("max_latency=%d", limit)) limit = 15;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    stub_valid = '0;
    stub_sync = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) stub_data[link] = '0;

    // the model gives the cells of the stub
    stub = make_stub(0, 0, 4095, -1);
    stub_cells(stub, scale_reset(0), tol_reset(0), columns, rows);
    foreach (columns[item]) expected[columns[item] / 2]++;
    if (expected[BANK] != 4) fail($sformatf("the stub makes %0d writes in bank %0d, not 4", expected[BANK], BANK));

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    stub_sync = 1'b1;
    @(negedge clk);
    stub_sync = 1'b0;
    repeat (20) @(negedge clk);

    // the only stub in flight
    stub_data[0] = stub;
    stub_valid[0] = 1'b1;
    stub_edge = cycle + 1;
    @(negedge clk);
    stub_valid[0] = 1'b0;
    repeat (40) @(negedge clk);

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (writes[bank] != expected[bank]) fail($sformatf("bank %0d stored %0d writes, expected %0d", bank, writes[bank], expected[bank]));
    end
    foreach (columns[item]) begin
      if (columns[item] / 2 != BANK) continue;
      location = {1'(columns[item] % 2), 5'(rows[item])};
      found = 1'b0;
      foreach (addresses[position]) if (addresses[position][5:0] == location) found = 1'b1;
      if (!found) fail($sformatf("no write of column %0d row %0d", columns[item], rows[item]));
    end

    latency = int'(last_write_edge - stub_edge) + 1;
    $display("FIGURE transform_latency_cycles %0d", latency);
    if (last_write_edge == 0) fail("bank stored no write");
    else if (latency > limit) fail($sformatf("transform latency %0d cycles, limit %0d", latency, limit));
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
