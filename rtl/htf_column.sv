module htf_column
  import htf_pkg::*;
#(
  parameter int NUM_COLUMNS = 32,
  parameter int COLUMN = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // broadcast of the four transform units
  input  logic [NUM_LINKS-1:0]       bc_valid,
  input  logic [NUM_LINKS-1:0]       bc_parity,
  input  logic [NUM_LINKS-1:0][2:0]  bc_layer,
  input  logic [NUM_LINKS-1:0][7:0]  bc_pointer,
  input  logic [NUM_LINKS-1:0][15:0] bc_phi,
  input  logic [NUM_LINKS-1:0][11:0] bc_step,
  input  logic [NUM_LINKS-1:0][4:0]  bc_first,
  input  logic [NUM_LINKS-1:0][4:0]  bc_last,

  // cell write requests to the bank queue
  output logic [NUM_LINKS-1:0]       req_lo_valid,
  output logic [NUM_LINKS-1:0]       req_hi_valid,
  output logic [NUM_LINKS-1:0][4:0]  req_row_lo,
  output logic [NUM_LINKS-1:0][4:0]  req_row_hi,
  output logic [NUM_LINKS-1:0][2:0]  req_layer,
  output logic [NUM_LINKS-1:0][7:0]  req_pointer,
  output logic [NUM_LINKS-1:0]       req_parity
);

  // edge multipliers relative to the array centre
  localparam logic signed [17:0] LOWER_EDGE = 18'(COLUMN - NUM_COLUMNS / 2);
  localparam logic signed [17:0] UPPER_EDGE = 18'(COLUMN + 1 - NUM_COLUMNS / 2);
  localparam logic signed [5:0] COLUMN_INDEX = 6'(COLUMN);

  logic signed [17:0]          phi_lower [NUM_LINKS];
  logic signed [17:0]          phi_upper [NUM_LINKS];
  logic [NUM_LINKS-1:0]        lower_in_range;
  logic [NUM_LINKS-1:0]        upper_in_range;
  logic [NUM_LINKS-1:0][4:0]   row_lower;
  logic [NUM_LINKS-1:0][4:0]   row_upper;
  logic [NUM_LINKS-1:0]        rows_differ;
  logic [NUM_LINKS-1:0]        step_negative;
  logic [NUM_LINKS-1:0]        in_window;
  logic [NUM_LINKS-1:0]        votes;

  logic                        column_enable;
  logic                        column_clk;

  logic [NUM_LINKS-1:0]        c1_lo_valid;
  logic [NUM_LINKS-1:0]        c1_hi_valid;
  logic [NUM_LINKS-1:0][4:0]   c1_row_lo;
  logic [NUM_LINKS-1:0][4:0]   c1_row_hi;
  logic [NUM_LINKS-1:0][2:0]   c1_layer;
  logic [NUM_LINKS-1:0][7:0]   c1_pointer;
  logic [NUM_LINKS-1:0]        c1_parity;

  // phi at both edges and their rows
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      phi_lower[link] = 18'($signed(bc_phi[link])) + LOWER_EDGE * 18'($signed(bc_step[link]));
      phi_upper[link] = 18'($signed(bc_phi[link])) + UPPER_EDGE * 18'($signed(bc_step[link]));

      // a row lies in 0 to 31 exactly when the edge phi fits in 16 bits
      lower_in_range[link] = (phi_lower[link][17:15] == 3'b000) | (phi_lower[link][17:15] == 3'b111);
      upper_in_range[link] = (phi_upper[link][17:15] == 3'b000) | (phi_upper[link][17:15] == 3'b111);
      row_lower[link] = {~phi_lower[link][15], phi_lower[link][14:11]};
      row_upper[link] = {~phi_upper[link][15], phi_upper[link][14:11]};

      // the edge rows differ by one at most, so their lowest bits tell them apart
      rows_differ[link] = phi_lower[link][11] ^ phi_upper[link][11];
      step_negative[link] = bc_step[link][11];

      in_window[link] = ($signed({1'b0, bc_first[link]}) <= COLUMN_INDEX) & ($signed({1'b0, bc_last[link]}) >= COLUMN_INDEX);
      votes[link] = bc_valid[link] & in_window[link];
    end
  end

  // the valid bits must see a clock edge to fall, so the gate stays open until they are low
  assign column_enable = (|votes) | (|c1_lo_valid) | (|c1_hi_valid) | ~rst_n;

  htf_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (column_enable),
    .test_enable(test_mode),
    .gated_clk  (column_clk)
  );

  // c1 requests
  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      c1_lo_valid <= '0;
      c1_hi_valid <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        c1_lo_valid[link] <= votes[link] & (step_negative[link] ? upper_in_range[link] : lower_in_range[link]);
        c1_hi_valid[link] <= votes[link] & rows_differ[link] & (step_negative[link] ? lower_in_range[link] : upper_in_range[link]);
      end
    end
  end

  always_ff @(posedge column_clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      c1_row_lo[link] <= step_negative[link] ? row_upper[link] : row_lower[link];
      c1_row_hi[link] <= step_negative[link] ? row_lower[link] : row_upper[link];
    end
    c1_layer <= bc_layer;
    c1_pointer <= bc_pointer;
    c1_parity <= bc_parity;
  end

  assign req_lo_valid = c1_lo_valid;
  assign req_hi_valid = c1_hi_valid;
  assign req_row_lo = c1_row_lo;
  assign req_row_hi = c1_row_hi;
  assign req_layer = c1_layer;
  assign req_pointer = c1_pointer;
  assign req_parity = c1_parity;

endmodule
