// equiv_bad_routed.v with its clone mended and a spare group added: the
// spare_g00_SDFHx1_0 flop and the spare gate are spares as they should be,
// spare_g00_SDFHx1_1 is a spare whose output feeds a gate, and t2_valid has its
// clock pin tied high by mistake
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
 wire clknet_0;
 wire clknet_1;
 wire scan_enable;
 wire hold_net;
 wire valid_next;
 wire valid_n;
 wire [1:0] layer_n;
 wire clone_net;
 wire low;
 wire tie_high;
 wire spare_g00_low;
 wire spare_g00_high;
 wire spare_read;
 wire read_net;
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clknet_0));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(pipe_clk), .Y(clknet_1));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(scan_enable));
 BUFx2_ASAP7_75t_R hold1 (.A(stub0_data[0]), .Y(hold_net));
 INVx1_ASAP7_75t_R _01_ (.A(rst_n), .Y(reset));
 OR2x2_ASAP7_75t_R _02_ (.A(stub0_valid), .B(reset), .Y(pipe_enable));
 ICGx1_ASAP7_75t_R \u_pipe_gate.u_icg (.CLK(clknet_0), .ENA(pipe_enable), .SE(test_mode), .GCLK(pipe_clk));
 AND2x2_ASAP7_75t_R _03_ (.A(stub0_valid), .B(rst_n), .Y(valid_next));
 SDFHx1_ASAP7_75t_R \u_transform.t2_layer[0]$_DFF_P_ (.CLK(clknet_1), .D(hold_net), .SE(scan_enable), .SI(scan_in[0]), .QN(layer_n[0]));
 SDFHx1_ASAP7_75t_R \u_transform.t2_layer[1]$_DFF_P_ (.CLK(clknet_1), .D(stub0_data[1]), .SE(scan_enable), .SI(layer_n[0]), .QN(layer_n[1]));
 SDFHx1_ASAP7_75t_R \u_transform.t2_layer[1]$_DFF_P__clone1 (.CLK(clknet_1), .D(stub0_data[1]), .SE(scan_enable), .SI(layer_n[1]), .QN(clone_net));
 SDFHx1_ASAP7_75t_R \u_transform.t2_valid$_SDFF_PP0_ (.CLK(tie_high), .D(valid_next), .SE(scan_enable), .SI(clone_net), .QN(valid_n));
 INVx1_ASAP7_75t_R _04_ (.A(layer_n[0]), .Y(trk_data[0]));
 INVx1_ASAP7_75t_R _05_ (.A(clone_net), .Y(trk_data[1]));
 INVx1_ASAP7_75t_R _06_ (.A(valid_n), .Y(trk_valid));
 TIELOx1_ASAP7_75t_R _07_ (.L(low));
 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));
 TIELOx1_ASAP7_75t_L spare_g00_TIELOx1_0 (.L(spare_g00_low));
 TIEHIx1_ASAP7_75t_L spare_g00_TIEHIx1_0 (.H(spare_g00_high));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_0 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low));
 SDFHx1_ASAP7_75t_L spare_g00_SDFHx1_1 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low),
    .QN(spare_read));
 NAND2x1_ASAP7_75t_L spare_g00_NAND2x1_0 (.A(spare_g00_high), .B(spare_g00_high));
 NAND2x1_ASAP7_75t_R reader_0 (.A(spare_read), .B(stub0_valid), .Y(read_net));
 assign scan_out[0] = valid_n;
 assign scan_out[15:1] = {15{low}};
 FILLER_ASAP7_75t_R FILLER_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
