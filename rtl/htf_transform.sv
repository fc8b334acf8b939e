module htf_transform
  import htf_pkg::*;
#(
  parameter int NUM_COLUMNS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // stub from the link unit
  input  logic                       lk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [50:0]                lk_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                 lk_pointer,
  input  logic                       lk_parity,

  // constants of the stub's event
  input  logic [NUM_LAYERS-1:0][9:0] fill_bend_scale,
  input  logic [NUM_LAYERS-1:0][2:0] fill_bend_tol,

  // broadcast to the column units
  output logic                       bc_valid,
  output logic                       bc_parity,
  output logic [2:0]                 bc_layer,
  output logic [7:0]                 bc_pointer,
  output logic signed [15:0]         bc_phi,
  output logic signed [11:0]         bc_step,
  output logic [4:0]                 bc_first,
  output logic [4:0]                 bc_last
);

  // r * 3277 is split as 3r * 1024 + 205r
  localparam int STEP_OFFSET_HIGH = STEP_OFFSET / 1024;
  localparam int BOOTH_DIGITS = 3;
  localparam logic [5:0] CENTRE = 6'(NUM_COLUMNS / 2);
  localparam logic signed [8:0] LAST_COLUMN = 9'(NUM_COLUMNS - 1);

  logic [2:0]                    stub_layer;
  logic signed [5:0]             stub_bend;
  logic [11:0]                   stub_r;
  logic [9:0]                    bend_scale;
  logic [2:0]                    bend_tol;
  logic [BOOTH_DIGITS-1:0]       booth_negative;
  logic [BOOTH_DIGITS-1:0]       booth_double;
  logic [BOOTH_DIGITS-1:0]       booth_zero;
  logic [BOOTH_DIGITS-1:0][11:0] bend_partial;
  logic [13:0]                   r3;
  logic [14:0]                   r5;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0]                   r205;
  // verilator lint_on UNUSEDSIGNAL

  logic                          pipe_enable;
  logic                          pipe_clk;

  logic                          t1_valid;
  logic                          t1_parity;
  logic [2:0]                    t1_layer;
  logic [7:0]                    t1_pointer;
  logic [15:0]                   t1_phi;
  logic [13:0]                   t1_r3;
  logic [9:0]                    t1_r205;
  logic [BOOTH_DIGITS-1:0][11:0] t1_bend_partial;
  logic [2:0]                    t1_tol;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [14:0]            step_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0]            bend_sum;
  logic signed [16:0]            window_low_sum;
  logic signed [16:0]            window_high_sum;
  logic signed [8:0]             window_low;
  logic signed [8:0]             window_high;
  logic                          window_empty;
  logic                          layer_votes;

  logic                          t2_valid;
  logic                          t2_parity;
  logic [2:0]                    t2_layer;
  logic [7:0]                    t2_pointer;
  logic [15:0]                   t2_phi;
  logic [11:0]                   t2_step;
  logic [4:0]                    t2_first;
  logic [4:0]                    t2_last;

  // stub fields
  assign stub_layer = lk_data[2:0];
  assign stub_bend = lk_data[8:3];
  assign stub_r = lk_data[20:9];

  // constant select by layer
  always_comb begin
    bend_scale = '0;
    bend_tol = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      if (stub_layer == 3'(layer)) begin
        bend_scale = fill_bend_scale[layer];
        bend_tol = fill_bend_tol[layer];
      end
    end
  end

  // radix-4 Booth digits of the bend, each a select of 0, scale or twice scale and an inversion
  always_comb begin
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      logic [2:0] bits;
      logic [10:0] magnitude;
      bits = {stub_bend[2*digit+1], stub_bend[2*digit], (digit == 0) ? 1'b0 : stub_bend[2*digit-1]};
      booth_negative[digit] = bits[2] & ~(bits[1] & bits[0]);
      booth_double[digit] = (bits == 3'b100) | (bits == 3'b011);
      booth_zero[digit] = (bits == 3'b000) | (bits == 3'b111);
      if (booth_zero[digit]) begin
        magnitude = '0;
      end else if (booth_double[digit]) begin
        magnitude = {bend_scale, 1'b0};
      end else begin
        magnitude = {1'b0, bend_scale};
      end
      bend_partial[digit] = {1'b0, magnitude} ^ {12{booth_negative[digit]}};
    end
  end

  assign r3 = {2'd0, stub_r} + {1'b0, stub_r, 1'b0};
  assign r5 = {3'd0, stub_r} + {1'b0, stub_r, 2'd0};
  assign r205 = {5'd0, r5} + {2'd0, r5, 3'd0} + {r5, 5'd0};

  // the valid bits must see a clock edge to fall, so the gate stays open until both are low
  assign pipe_enable = lk_valid | t1_valid | t2_valid | ~rst_n;

  htf_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(test_mode),
    .gated_clk  (pipe_clk)
  );

  // t1 partial products
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= lk_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    t1_parity <= lk_parity;
    t1_layer <= stub_layer;
    t1_pointer <= lk_pointer;
    t1_phi <= lk_data[36:21];
    t1_r3 <= r3;
    t1_r205 <= r205[19:10];
    t1_bend_partial <= bend_partial;
    t1_tol <= bend_tol;
  end

  // bits 9:0 of the full sum come from 205r alone and carry nothing, so the step is taken from bit 10 up
  assign step_sum = $signed({1'b0, t1_r3}) + $signed({5'd0, t1_r205}) - 15'(STEP_OFFSET_HIGH);

  // window, where the top bit of each inverted partial product supplies its +1
  assign bend_sum = 17'($signed(t1_bend_partial[0]))
                  + (17'($signed(t1_bend_partial[1])) <<< 2)
                  + (17'($signed(t1_bend_partial[2])) <<< 4)
                  + {12'd0, t1_bend_partial[2][11], 1'b0, t1_bend_partial[1][11], 1'b0, t1_bend_partial[0][11]};
  assign window_low_sum = bend_sum + $signed({2'd0, CENTRE, 9'd0}) - $signed({5'd0, t1_tol, 9'd0});
  assign window_high_sum = bend_sum + $signed({2'd0, CENTRE, 9'd0}) + $signed({5'd0, t1_tol, 9'd0});
  assign window_low = 9'(window_low_sum >>> WINDOW_SHIFT);
  assign window_high = 9'(window_high_sum >>> WINDOW_SHIFT);
  assign window_empty = (window_high < 0) | (window_low > LAST_COLUMN);
  assign layer_votes = (t1_layer < 3'(NUM_LAYERS));

  // t2 broadcast registers
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid & layer_votes & ~window_empty;
    end
  end

  always_ff @(posedge pipe_clk) begin
    t2_parity <= t1_parity;
    t2_layer <= t1_layer;
    t2_pointer <= t1_pointer;
    t2_phi <= t1_phi;
    t2_step <= step_sum[STEP_SHIFT-10 +: 12];
    t2_first <= (window_low < 0) ? 5'd0 : window_low[4:0];
    t2_last <= (window_high > LAST_COLUMN) ? LAST_COLUMN[4:0] : window_high[4:0];
  end

  assign bc_valid = t2_valid;
  assign bc_parity = t2_parity;
  assign bc_layer = t2_layer;
  assign bc_pointer = t2_pointer;
  assign bc_phi = t2_phi;
  assign bc_step = t2_step;
  assign bc_first = t2_first;
  assign bc_last = t2_last;

endmodule
