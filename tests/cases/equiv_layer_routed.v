// routed form of equiv_layer_synth.v made from two spare groups: the register
// bits are the flops of g00, each loaded through an AO221, and the copies are
// the flops of g01, loaded through an AOI22 that stores the complement, so
// that their output is the copy itself; both clocks pass a tree buffer, each
// pair of flops is a scan chain with a hold buffer between them, and
// spare_g01_SDFHx1_2 is left free
module htf_sector (clk, axi_clk, axi_reset, write, wdata, accept, fill_layer_enable, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input axi_clk;
 input axi_reset;
 input write;
 input [1:0] wdata;
 input accept;
 output [1:0] fill_layer_enable;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire clknet_0;
 wire axi_clknet_0;
 wire write_n;
 wire accept_n;
 wire [1:0] enable;
 wire [1:0] enable_n;
 wire [1:0] enable_next;
 wire [1:0] copy;
 wire [1:0] copy_next_n;
 wire [1:0] fill_n;
 wire scan_link_0;
 wire scan_link_1;
 wire spare_g00_low;
 wire spare_g00_high;
 wire spare_g01_low;
 wire spare_g01_high;
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clknet_0));
 BUFx4_ASAP7_75t_R axi_clkbuf_0 (.A(axi_clk), .Y(axi_clknet_0));
 TIELOx1_ASAP7_75t_L spare_g00_TIELOx1_0 (.L(spare_g00_low));
 TIEHIx1_ASAP7_75t_L spare_g00_TIEHIx1_0 (.H(spare_g00_high));
 TIELOx1_ASAP7_75t_L spare_g01_TIELOx1_0 (.L(spare_g01_low));
 TIEHIx1_ASAP7_75t_L spare_g01_TIEHIx1_0 (.H(spare_g01_high));
 INVx2_ASAP7_75t_L spare_g00_INVx2_0 (.A(write), .Y(write_n));
 AO221x1_ASAP7_75t_L spare_g00_AO221x1_0 (.A1(write), .A2(wdata[0]), .B1(write_n), .B2(enable[0]), .C(axi_reset), .Y(enable_next[0]));
 AO221x1_ASAP7_75t_L spare_g00_AO221x1_1 (.A1(write), .A2(wdata[1]), .B1(write_n), .B2(enable[1]), .C(axi_reset), .Y(enable_next[1]));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_0 (.CLK(axi_clknet_0), .D(enable_next[0]), .SE(scan_en), .SI(scan_in[0]), .QN(enable_n[0]));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_1 (.CLK(axi_clknet_0), .D(enable_next[1]), .SE(scan_en), .SI(scan_link_0), .QN(enable_n[1]));
 HB1xp67_ASAP7_75t_L spare_g00_HB1xp67_0 (.A(enable_n[0]), .Y(scan_link_0));
 INVx2_ASAP7_75t_L spare_g00_INVx2_1 (.A(enable_n[0]), .Y(enable[0]));
 INVx2_ASAP7_75t_L spare_g00_INVx2_2 (.A(enable_n[1]), .Y(enable[1]));
 INVx2_ASAP7_75t_L spare_g01_INVx2_0 (.A(accept), .Y(accept_n));
 AOI22x1_ASAP7_75t_L spare_g01_AOI22x1_0 (.A1(accept), .A2(enable[0]), .B1(accept_n), .B2(copy[0]), .Y(copy_next_n[0]));
 AOI22x1_ASAP7_75t_L spare_g01_AOI22x1_1 (.A1(accept), .A2(enable[1]), .B1(accept_n), .B2(copy[1]), .Y(copy_next_n[1]));
 SDFHx1_ASAP7_75t_L spare_g01_SDFHx1_0 (.CLK(clknet_0), .D(copy_next_n[0]), .SE(scan_en), .SI(scan_in[1]), .QN(copy[0]));
 SDFHx1_ASAP7_75t_L spare_g01_SDFHx1_1 (.CLK(clknet_0), .D(copy_next_n[1]), .SE(scan_en), .SI(scan_link_1), .QN(copy[1]));
 HB1xp67_ASAP7_75t_L spare_g01_HB1xp67_0 (.A(copy[0]), .Y(scan_link_1));
 SDFHx1_ASAP7_75t_L spare_g01_SDFHx1_2 (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low), .SI(spare_g01_low));
 AOI22x1_ASAP7_75t_L spare_g00_AOI22x1_0 (.A1(accept), .A2(enable[0]), .B1(accept_n), .B2(copy[0]), .Y(fill_n[0]));
 AOI22x1_ASAP7_75t_L spare_g01_AOI22x1_2 (.A1(accept), .A2(enable[1]), .B1(accept_n), .B2(copy[1]), .Y(fill_n[1]));
 INVx2_ASAP7_75t_L spare_g00_INVx2_3 (.A(fill_n[0]), .Y(fill_layer_enable[0]));
 INVx2_ASAP7_75t_L spare_g01_INVx2_1 (.A(fill_n[1]), .Y(fill_layer_enable[1]));
 assign scan_out[0] = enable_n[1];
 assign scan_out[1] = copy[1];
endmodule
