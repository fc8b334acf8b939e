// scan ports of htf_sector with two faults that only a shift shows: chain 5 is
// clocked through a clock gate whose test enable is tied low, and the second flop
// of chain 9 has its scan enable tied low. Chain 12 passes an inverter and must shift.
module htf_sector (clk, rst_n, stub0_data, stub0_valid, stub1_data, stub1_valid, stub2_data, stub2_valid,
    stub3_data, stub3_valid, stub_sync, trk_data, trk_valid, axi_clk, axi_rst_n, s_axi_awaddr, s_axi_awvalid,
    s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid,
    s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid,
    s_axi_rready, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input [63:0] stub0_data;
 input stub0_valid;
 input [63:0] stub1_data;
 input stub1_valid;
 input [63:0] stub2_data;
 input stub2_valid;
 input [63:0] stub3_data;
 input stub3_valid;
 input stub_sync;
 output [63:0] trk_data;
 output trk_valid;
 input axi_clk;
 input axi_rst_n;
 input [11:0] s_axi_awaddr;
 input s_axi_awvalid;
 output s_axi_awready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input s_axi_wvalid;
 output s_axi_wready;
 output [1:0] s_axi_bresp;
 output s_axi_bvalid;
 input s_axi_bready;
 input [11:0] s_axi_araddr;
 input s_axi_arvalid;
 output s_axi_arready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output s_axi_rvalid;
 input s_axi_rready;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire clk_leaf;
 wire clk_gated;
 wire shift;
 wire link_1;
 wire link_12;
 wire link_12_inverted;
 wire c0_q0;
 wire c1_q0;
 wire c2_q0;
 wire c2_q1;
 wire c2_q2;
 wire c3_q0;
 wire c4_q0;
 wire c4_q1;
 wire c5_q0;
 wire c6_q0;
 wire c7_q0;
 wire c8_q0;
 wire c9_q0;
 wire c10_q0;
 wire c11_q0;
 wire c12_q0;
 wire c12_q1;
 wire c13_q0;
 wire c14_q0;
 wire c15_q0;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
 BUFx2_ASAP7_75t_R shift_buffer (.A(scan_en), .Y(shift));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_leaf), .ENA(low), .SE(low), .GCLK(clk_gated));

 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[0]), .QN(c0_q0));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c0_q0), .QN(scan_out[0]));

 SDFHx2_ASAP7_75t_L c1_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[1]), .QN(c1_q0));
 BUFx3_ASAP7_75t_SL c1_link (.A(c1_q0), .Y(link_1));
 SDFHx2_ASAP7_75t_L c1_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(link_1), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[2]), .QN(c2_q0));
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c2_q0), .QN(c2_q1));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c2_q1), .QN(c2_q2));
 assign scan_out[2] = c2_q2;

 SDFHx4_ASAP7_75t_SL \g_link[0].u_link_in.port_data[0]$_DFF_P_  (.CLK(clk_leaf), .D(low), .SE(shift),
    .SI(scan_in[3]), .QN(c3_q0));
 SDFHx4_ASAP7_75t_SL \g_link[0].u_link_in.port_data[1]$_DFF_P_  (.CLK(clk_leaf), .D(c3_q0), .SE(shift),
    .SI(c3_q0), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_R c4_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[4]), .QN(c4_q0));
 SDFHx1_ASAP7_75t_R c4_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c4_q0), .QN(c4_q1));
 assign scan_out[4] = c4_q1;

 SDFHx1_ASAP7_75t_R c5_f0 (.CLK(clk_gated), .D(low), .SE(shift), .SI(scan_in[5]), .QN(c5_q0));
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(clk_gated), .D(low), .SE(shift), .SI(c5_q0), .QN(scan_out[5]));

 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[6]), .QN(c6_q0));
 SDFHx1_ASAP7_75t_R c6_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c6_q0), .QN(scan_out[6]));

 SDFHx1_ASAP7_75t_R c7_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[7]), .QN(c7_q0));
 SDFHx1_ASAP7_75t_R c7_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c7_q0), .QN(scan_out[7]));

 SDFHx1_ASAP7_75t_R c8_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[8]), .QN(c8_q0));
 SDFHx1_ASAP7_75t_R c8_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c8_q0), .QN(scan_out[8]));

 SDFHx1_ASAP7_75t_R c9_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[9]), .QN(c9_q0));
 SDFHx1_ASAP7_75t_R c9_f1 (.CLK(clk_leaf), .D(low), .SE(low), .SI(c9_q0), .QN(scan_out[9]));

 SDFHx1_ASAP7_75t_R c10_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[10]), .QN(c10_q0));
 SDFHx1_ASAP7_75t_R c10_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c10_q0), .QN(scan_out[10]));

 SDFHx1_ASAP7_75t_R c11_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[11]), .QN(c11_q0));
 SDFHx1_ASAP7_75t_R c11_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c11_q0), .QN(scan_out[11]));

 SDFHx1_ASAP7_75t_R c12_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[12]), .QN(c12_q0));
 INVx1_ASAP7_75t_L c12_link (.A(c12_q0), .Y(link_12_inverted));
 BUFx2_ASAP7_75t_R c12_repeater (.A(link_12_inverted), .Y(link_12));
 SDFHx1_ASAP7_75t_R c12_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(link_12), .QN(c12_q1));
 SDFHx1_ASAP7_75t_R c12_f2 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c12_q1), .QN(scan_out[12]));

 SDFHx1_ASAP7_75t_R c13_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[13]), .QN(c13_q0));
 SDFHx1_ASAP7_75t_R c13_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c13_q0), .QN(scan_out[13]));

 SDFHx1_ASAP7_75t_R c14_f0 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(scan_in[14]), .QN(c14_q0));
 SDFHx1_ASAP7_75t_R c14_f1 (.CLK(clk_leaf), .D(low), .SE(shift), .SI(c14_q0), .QN(scan_out[14]));

 SDFHx1_ASAP7_75t_R c15_f0 (.CLK(axi_clk), .D(low), .SE(shift), .SI(scan_in[15]), .QN(c15_q0));
 SDFHx1_ASAP7_75t_R c15_f1 (.CLK(axi_clk), .D(low), .SE(shift), .SI(c15_q0), .QN(scan_out[15]));
endmodule
