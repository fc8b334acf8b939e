// reference for the routed-netlist equivalence case: a gated two-stage layer
// register and a valid flag, as synthesis writes them
module htf_sector (clk, rst_n, stub0_valid, stub0_data, trk_valid, trk_data, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input stub0_valid;
 input [1:0] stub0_data;
 output trk_valid;
 output [1:0] trk_data;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire reset;
 wire pipe_enable;
 wire pipe_clk;
 wire valid_next;
 wire valid_n;
 wire [1:0] layer_n;
 wire low;
 INVx1_ASAP7_75t_R _01_ (.A(rst_n), .Y(reset));
 OR2x2_ASAP7_75t_R _02_ (.A(stub0_valid), .B(reset), .Y(pipe_enable));
 ICGx1_ASAP7_75t_R \u_pipe_gate.u_icg (.CLK(clk), .ENA(pipe_enable), .SE(test_mode), .GCLK(pipe_clk));
 AND2x2_ASAP7_75t_R _03_ (.A(stub0_valid), .B(rst_n), .Y(valid_next));
 DFFHQNx1_ASAP7_75t_L \u_transform.t2_layer[0]$_DFF_P_ (.CLK(pipe_clk), .D(stub0_data[0]), .QN(layer_n[0]));
 DFFHQNx1_ASAP7_75t_L \u_transform.t2_layer[1]$_DFF_P_ (.CLK(pipe_clk), .D(stub0_data[1]), .QN(layer_n[1]));
 DFFHQNx1_ASAP7_75t_L \u_transform.t2_valid$_SDFF_PP0_ (.CLK(clk), .D(valid_next), .QN(valid_n));
 INVx1_ASAP7_75t_R _04_ (.A(layer_n[0]), .Y(trk_data[0]));
 INVx1_ASAP7_75t_R _05_ (.A(layer_n[1]), .Y(trk_data[1]));
 INVx1_ASAP7_75t_R _06_ (.A(valid_n), .Y(trk_valid));
 TIELOx1_ASAP7_75t_R _07_ (.L(low));
 assign scan_out = {16{low}};
endmodule
