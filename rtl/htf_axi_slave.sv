module htf_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        reg_wr_en,
  output logic [11:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  input  logic        reg_wr_error,
  output logic [11:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic read_handshake;
  logic read_valid_next;

  // write: ready for one cycle once both channels are valid, then the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~write_ready;
    end
  end

  // the readies are masked by the synchronized reset, so no handshake can complete
  // between the reset input falling and the next clock edge
  assign s_axi_awready = write_ready & rst_n;
  assign s_axi_wready = write_ready & rst_n;

  assign reg_wr_en = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign reg_wr_addr = s_axi_awaddr;
  assign reg_wr_data = s_axi_wdata;
  assign reg_wr_strb = s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (reg_wr_en) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= reg_wr_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end
  end

  // read: ready in every cycle without a response pending
  assign s_axi_arready = read_ready & rst_n;
  assign read_handshake = s_axi_arvalid & s_axi_arready;
  assign read_valid_next = read_handshake | (s_axi_rvalid & ~s_axi_rready);
  assign reg_rd_addr = s_axi_araddr;

  // read_ready is set throughout reset so that arready is high in the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b1;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      read_ready <= ~read_valid_next;
      s_axi_rvalid <= read_valid_next;
      if (read_handshake) begin
        s_axi_rresp <= reg_rd_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= reg_rd_error ? 32'd0 : reg_rd_data;
      end else if (s_axi_rready) begin
        s_axi_rresp <= RESP_OKAY;
        s_axi_rdata <= 32'd0;
      end
    end
  end

endmodule
