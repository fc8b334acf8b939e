module htf_sector #(
  parameter int NUM_COLUMNS = 32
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  import htf_pkg::*;

  localparam int NUM_BANKS = NUM_COLUMNS / 2;

  // resets
  logic core_rst_n;
  logic axi_reset_n;
  logic core_ready;

  // event control
  logic                 evt_accept;
  logic                 evt_open;
  logic                 evt_parity;
  logic [5:0][9:0]      fill_bend_scale;
  logic [5:0][2:0]      fill_bend_tol;
  logic                 rd_start;
  logic                 rd_parity;
  logic [15:0]          rd_event;
  logic [2:0]           rd_threshold;
  logic [15:0]          sync_error_count;

  // links and transforms
  logic [3:0][63:0]     stub_data;
  logic [3:0]           stub_valid;
  logic [3:0]           store_wr_en;
  logic [3:0][6:0]      store_wr_addr;
  logic [3:0][63:0]     store_wr_data;
  logic [3:0]           store_rd_en;
  logic [3:0][6:0]      store_rd_addr;
  logic [3:0][63:0]     store_rd_data;
  logic [3:0]           lk_valid;
  logic [3:0][50:0]     lk_data;
  logic [3:0][7:0]      lk_pointer;
  logic [3:0]           lk_parity;
  logic [3:0][1:0]      overflow_seen;
  logic [3:0][15:0]     overflow_count;
  logic [3:0]           bc_valid;
  logic [3:0]           bc_parity;
  logic [3:0][2:0]      bc_layer;
  logic [3:0][7:0]      bc_pointer;
  logic [3:0][15:0]     bc_phi;
  logic [3:0][11:0]     bc_step;
  logic [3:0][4:0]      bc_first;
  logic [3:0][4:0]      bc_last;

  // column requests
  logic [NUM_COLUMNS-1:0][3:0]      req_lo_valid;
  logic [NUM_COLUMNS-1:0][3:0]      req_hi_valid;
  logic [NUM_COLUMNS-1:0][3:0][4:0] req_row_lo;
  logic [NUM_COLUMNS-1:0][3:0][4:0] req_row_hi;
  logic [NUM_COLUMNS-1:0][3:0][2:0] req_layer;
  logic [NUM_COLUMNS-1:0][3:0][7:0] req_pointer;
  logic [NUM_COLUMNS-1:0][3:0]      req_parity;

  // banks
  logic [NUM_BANKS-1:0]             bank_wr_en;
  logic [NUM_BANKS-1:0][6:0]        bank_wr_addr;
  logic [NUM_BANKS-1:0][63:0]       bank_wr_data;
  logic [NUM_BANKS-1:0][63:0]       bank_wr_mask;
  logic [NUM_BANKS-1:0]             bank_rd_en;
  logic [NUM_BANKS-1:0][6:0]        bank_rd_addr;
  logic [NUM_BANKS-1:0][63:0]       bank_rd_data;
  logic [NUM_BANKS-1:0][127:0]      touched;
  logic [NUM_BANKS-1:0][1:0]        drop_seen;
  logic [NUM_BANKS-1:0][15:0]       drop_count;

  // counters and their clear strobes
  logic [NUM_BANKS-1:0] drop_clear;
  logic [3:0]           overflow_clear;
  logic                 cand_clear;
  logic                 sync_error_clear;
  logic [15:0]          cand_overflow_count;

  // configuration and register port
  logic [2:0]           cfg_threshold;
  logic [5:0][9:0]      cfg_bend_scale;
  logic [5:0][2:0]      cfg_bend_tol;
  logic                 reg_wr_en;
  logic [11:0]          reg_wr_addr;
  logic [31:0]          reg_wr_data;
  logic [3:0]           reg_wr_strb;
  logic                 reg_wr_error;
  logic [11:0]          reg_rd_addr;
  logic [31:0]          reg_rd_data;
  logic                 reg_rd_error;

  htf_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  htf_reset_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .rst_in_n (axi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(axi_reset_n)
  );

  // tells the register block when counter accesses must answer SLVERR
  htf_reset_sync u_core_status_sync (
    .clk      (axi_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_ready)
  );

  htf_event_ctl u_event_ctl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stub_sync       (stub_sync),
    .cfg_threshold   (cfg_threshold),
    .cfg_bend_scale  (cfg_bend_scale),
    .cfg_bend_tol    (cfg_bend_tol),
    .sync_error_clear(sync_error_clear),
    .evt_accept      (evt_accept),
    .evt_open        (evt_open),
    .evt_parity      (evt_parity),
    .fill_bend_scale (fill_bend_scale),
    .fill_bend_tol   (fill_bend_tol),
    .rd_start        (rd_start),
    .rd_parity       (rd_parity),
    .rd_event        (rd_event),
    .rd_threshold    (rd_threshold),
    .sync_error_count(sync_error_count)
  );

  // stub links
  assign stub_data = {stub3_data, stub2_data, stub1_data, stub0_data};
  assign stub_valid = {stub3_valid, stub2_valid, stub1_valid, stub0_valid};

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link
    htf_link_in #(
      .LINK(i)
    ) u_link_in (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .stub_data     (stub_data[i]),
      .stub_valid    (stub_valid[i]),
      .evt_accept    (evt_accept),
      .evt_open      (evt_open),
      .evt_parity    (evt_parity),
      .overflow_clear(overflow_clear[i]),
      .store_wr_en   (store_wr_en[i]),
      .store_wr_addr (store_wr_addr[i]),
      .store_wr_data (store_wr_data[i]),
      .lk_valid      (lk_valid[i]),
      .lk_data       (lk_data[i]),
      .lk_pointer    (lk_pointer[i]),
      .lk_parity     (lk_parity[i]),
      .overflow_seen (overflow_seen[i]),
      .overflow_count(overflow_count[i])
    );

    htf_transform #(
      .NUM_COLUMNS(NUM_COLUMNS)
    ) u_transform (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .lk_valid       (lk_valid[i]),
      .lk_data        (lk_data[i]),
      .lk_pointer     (lk_pointer[i]),
      .lk_parity      (lk_parity[i]),
      .fill_bend_scale(fill_bend_scale),
      .fill_bend_tol  (fill_bend_tol),
      .bc_valid       (bc_valid[i]),
      .bc_parity      (bc_parity[i]),
      .bc_layer       (bc_layer[i]),
      .bc_pointer     (bc_pointer[i]),
      .bc_phi         (bc_phi[i]),
      .bc_step        (bc_step[i]),
      .bc_first       (bc_first[i]),
      .bc_last        (bc_last[i])
    );

    htf_rf128x64 u_stub_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .rd_en  (store_rd_en[i]),
      .rd_addr(store_rd_addr[i]),
      .rd_data(store_rd_data[i]),
      .wr_en  (store_wr_en[i]),
      .wr_addr(store_wr_addr[i]),
      .wr_data(store_wr_data[i]),
      .wr_mask({64{1'b1}})
    );
  end

  // columns
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    htf_column #(
      .NUM_COLUMNS(NUM_COLUMNS),
      .COLUMN     (c)
    ) u_column (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .bc_valid    (bc_valid),
      .bc_parity   (bc_parity),
      .bc_layer    (bc_layer),
      .bc_pointer  (bc_pointer),
      .bc_phi      (bc_phi),
      .bc_step     (bc_step),
      .bc_first    (bc_first),
      .bc_last     (bc_last),
      .req_lo_valid(req_lo_valid[c]),
      .req_hi_valid(req_hi_valid[c]),
      .req_row_lo  (req_row_lo[c]),
      .req_row_hi  (req_row_hi[c]),
      .req_layer   (req_layer[c]),
      .req_pointer (req_pointer[c]),
      .req_parity  (req_parity[c])
    );
  end

  // accumulator banks
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    htf_bank_queue #(
      .BANK(k)
    ) u_bank_queue (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .even_req_lo_valid(req_lo_valid[2*k]),
      .even_req_hi_valid(req_hi_valid[2*k]),
      .even_req_row_lo  (req_row_lo[2*k]),
      .even_req_row_hi  (req_row_hi[2*k]),
      .even_req_layer   (req_layer[2*k]),
      .even_req_pointer (req_pointer[2*k]),
      .even_req_parity  (req_parity[2*k]),
      .odd_req_lo_valid (req_lo_valid[2*k+1]),
      .odd_req_hi_valid (req_hi_valid[2*k+1]),
      .odd_req_row_lo   (req_row_lo[2*k+1]),
      .odd_req_row_hi   (req_row_hi[2*k+1]),
      .odd_req_layer    (req_layer[2*k+1]),
      .odd_req_pointer  (req_pointer[2*k+1]),
      .odd_req_parity   (req_parity[2*k+1]),
      .evt_accept       (evt_accept),
      .evt_parity       (evt_parity),
      .drop_clear       (drop_clear[k]),
      .bank_wr_en       (bank_wr_en[k]),
      .bank_wr_addr     (bank_wr_addr[k]),
      .bank_wr_data     (bank_wr_data[k]),
      .bank_wr_mask     (bank_wr_mask[k]),
      .touched          (touched[k]),
      .drop_seen        (drop_seen[k]),
      .drop_count       (drop_count[k])
    );

    htf_rf128x64 u_bank_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .rd_en  (bank_rd_en[k]),
      .rd_addr(bank_rd_addr[k]),
      .rd_data(bank_rd_data[k]),
      .wr_en  (bank_wr_en[k]),
      .wr_addr(bank_wr_addr[k]),
      .wr_data(bank_wr_data[k]),
      .wr_mask(bank_wr_mask[k])
    );
  end

  htf_readout #(
    .NUM_BANKS(NUM_BANKS)
  ) u_readout (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .rd_start           (rd_start),
    .rd_parity          (rd_parity),
    .rd_event           (rd_event),
    .rd_threshold       (rd_threshold),
    .touched            (touched),
    .drop_seen          (drop_seen),
    .overflow_seen      (overflow_seen),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_data       (bank_rd_data),
    .store_rd_en        (store_rd_en),
    .store_rd_addr      (store_rd_addr),
    .store_rd_data      (store_rd_data),
    .cand_clear         (cand_clear),
    .trk_data           (trk_data),
    .trk_valid          (trk_valid),
    .cand_overflow_count(cand_overflow_count)
  );

  // control port
  htf_axi_slave u_axi_slave (
    .clk          (axi_clk),
    .rst_n        (axi_reset_n),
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
    .reg_wr_en    (reg_wr_en),
    .reg_wr_addr  (reg_wr_addr),
    .reg_wr_data  (reg_wr_data),
    .reg_wr_strb  (reg_wr_strb),
    .reg_wr_error (reg_wr_error),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_data  (reg_rd_data),
    .reg_rd_error (reg_rd_error)
  );

  // counters are read straight from their clk registers; both clocks come from one
  // source, so the path is timed at one clk period and needs no synchronizer
  htf_csr #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_csr (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .core_ready         (core_ready),
    .reg_wr_en          (reg_wr_en),
    .reg_wr_addr        (reg_wr_addr),
    .reg_wr_data        (reg_wr_data),
    .reg_wr_strb        (reg_wr_strb),
    .reg_wr_error       (reg_wr_error),
    .reg_rd_addr        (reg_rd_addr),
    .reg_rd_data        (reg_rd_data),
    .reg_rd_error       (reg_rd_error),
    .cfg_threshold      (cfg_threshold),
    .cfg_bend_scale     (cfg_bend_scale),
    .cfg_bend_tol       (cfg_bend_tol),
    .drop_count         (drop_count),
    .overflow_count     (overflow_count),
    .cand_overflow_count(cand_overflow_count),
    .sync_error_count   (sync_error_count),
    .drop_clear         (drop_clear),
    .overflow_clear     (overflow_clear),
    .cand_clear         (cand_clear),
    .sync_error_clear   (sync_error_clear)
  );

  // the scan stage rewires these outputs to the chain ends
  assign scan_out = 16'd0;

endmodule
