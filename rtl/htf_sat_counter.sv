module htf_sat_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  input  logic                       clear_strobe,
  output logic [15:0]                count
);

  logic strobe_seen;
  logic clear;
  logic [16:0] sum;
  logic [16:0] base;

  // the strobe lasts one axi_clk cycle, two clk edges; act on its first edge only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= clear_strobe;
    end
  end

  assign clear = clear_strobe & ~strobe_seen;
  assign base = clear ? 17'd0 : {1'b0, count};
  assign sum = base + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
