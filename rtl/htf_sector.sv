module htf_sector #(
  parameter int NUM_COLUMNS = 28
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // stub links from the router
  input  logic [63:0] stub0_data,
  input  logic        stub0_valid,
  input  logic [63:0] stub1_data,
  input  logic        stub1_valid,
  input  logic [63:0] stub2_data,
  input  logic        stub2_valid,
  input  logic [63:0] stub3_data,
  input  logic        stub3_valid,
  input  logic        stub_sync,

  // fitter link
  output logic [63:0] trk_data,
  output logic        trk_valid,

  // control port
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the scan stage rewires these outputs to the chain ends
  assign scan_out = 16'd0;

endmodule
