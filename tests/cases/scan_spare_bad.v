// one flop on each chain, with spare flops beside them: spare_g00_SDFHx1_0 is a
// spare as it should be, spare_g00_SDFHx1_1 is a spare whose output feeds a gate,
// and event_flag is a flop whose clock pin was tied high by mistake and which
// drives a port
module htf_sector (clk, axi_clk, scan_en, scan_in, scan_out, trk_valid);
 input clk;
 input axi_clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 output trk_valid;
 wire low;
 wire spare_g00_low;
 wire spare_read;
 wire spare_nand;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R c4_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R c5_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R c7_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R c8_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R c9_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R c10_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R c11_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R c12_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R c13_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R c14_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R c15_f0 (.CLK(axi_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));

 TIELOx1_ASAP7_75t_L spare_g00_TIELOx1_0 (.L(spare_g00_low));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_0 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_1 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low),
    .QN(spare_read));
 NAND2x1_ASAP7_75t_L reader_0 (.A(spare_read), .B(spare_g00_low), .Y(spare_nand));
 SDFHx1_ASAP7_75t_R event_flag (.CLK(1'b1), .D(low), .SE(scan_en), .SI(low), .QN(trk_valid));
endmodule
