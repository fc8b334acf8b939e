module htf_link_in
  import htf_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // stub link port
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] stub_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        stub_valid,

  // event control
  input  logic        evt_accept,
  input  logic        evt_open,
  input  logic        evt_parity,
  input  logic        overflow_clear,

  // stub store write port
  output logic        store_wr_en,
  output logic [6:0]  store_wr_addr,
  output logic [63:0] store_wr_data,

  // stub to the transform unit
  output logic        lk_valid,
  output logic [50:0] lk_data,
  output logic [7:0]  lk_pointer,
  output logic        lk_parity,

  // overflow status
  output logic [1:0]  overflow_seen,
  output logic [15:0] overflow_count
);

  localparam int INDEX_BITS = $clog2(MAX_STUBS);

  logic [50:0]           port_data;
  logic                  port_valid;
  logic [INDEX_BITS:0]   stub_count;
  logic [INDEX_BITS:0]   stub_index;
  logic                  stub_dropped;
  logic                  event_overflow;
  logic [1:0]            event_keep;
  logic [50:0]           store_word;

  // port registers, without the reserved bits 63:51
  always_ff @(posedge clk) begin
    port_data <= stub_data[50:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= stub_valid;
    end
  end

  // stub index, restarted by the stub that comes with an accepted sync
  assign stub_index = evt_accept ? '0 : stub_count;
  assign lk_valid = port_valid & evt_open & ~stub_index[INDEX_BITS];
  assign lk_data = port_data;
  assign lk_pointer = {2'(LINK), stub_index[INDEX_BITS-1:0]};
  assign lk_parity = evt_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stub_count <= '0;
    end else begin
      stub_count <= stub_index + (INDEX_BITS+1)'(lk_valid);
    end
  end

  // overflow count and flags
  assign stub_dropped = port_valid & ~lk_valid;
  assign event_overflow = port_valid & evt_open & stub_index[INDEX_BITS];
  assign event_keep = ~({evt_parity, ~evt_parity} & {2{evt_accept}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
    end else begin
      overflow_seen <= (overflow_seen | ({evt_parity, ~evt_parity} & {2{event_overflow}})) & event_keep;
    end
  end

  htf_sat_counter #(
    .INCREMENT_WIDTH(1)
  ) u_overflow_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .increment   (stub_dropped),
    .clear_strobe(overflow_clear),
    .count       (overflow_count)
  );

  // stub store write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wr_en <= 1'b0;
    end else begin
      store_wr_en <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_wr_addr <= {evt_parity, stub_index[INDEX_BITS-1:0]};
    store_word <= port_data;
  end

  assign store_wr_data = {13'd0, store_word};

endmodule
