// reference for the pairing of taken spare flops: a two-bit register on
// axi_clk, set by the reset and loaded on a write, and its copy on clk,
// loaded on the accept, as synthesis writes them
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
 wire write_n;
 wire accept_n;
 wire [1:0] enable;
 wire [1:0] enable_n;
 wire [1:0] enable_next;
 wire [1:0] copy;
 wire [1:0] copy_n;
 wire [1:0] copy_next;
 wire low;
 INVx1_ASAP7_75t_R _00_ (.A(write), .Y(write_n));
 INVx1_ASAP7_75t_R _01_ (.A(accept), .Y(accept_n));
 AO221x1_ASAP7_75t_R _02_ (.A1(write), .A2(wdata[0]), .B1(write_n), .B2(enable[0]), .C(axi_reset), .Y(enable_next[0]));
 AO221x1_ASAP7_75t_R _03_ (.A1(write), .A2(wdata[1]), .B1(write_n), .B2(enable[1]), .C(axi_reset), .Y(enable_next[1]));
 DFFHQNx1_ASAP7_75t_L \u_csr.cfg_layer_enable[0]$_SDFFE_PP1P_ (.CLK(axi_clk), .D(enable_next[0]), .QN(enable_n[0]));
 DFFHQNx1_ASAP7_75t_L \u_csr.cfg_layer_enable[1]$_SDFFE_PP1P_ (.CLK(axi_clk), .D(enable_next[1]), .QN(enable_n[1]));
 INVx1_ASAP7_75t_R _04_ (.A(enable_n[0]), .Y(enable[0]));
 INVx1_ASAP7_75t_R _05_ (.A(enable_n[1]), .Y(enable[1]));
 AO22x1_ASAP7_75t_R _06_ (.A1(accept), .A2(enable[0]), .B1(accept_n), .B2(copy[0]), .Y(copy_next[0]));
 AO22x1_ASAP7_75t_R _07_ (.A1(accept), .A2(enable[1]), .B1(accept_n), .B2(copy[1]), .Y(copy_next[1]));
 DFFHQNx1_ASAP7_75t_L \u_event_ctl.layer_enable_copy[0]$_DFFE_PP_ (.CLK(clk), .D(copy_next[0]), .QN(copy_n[0]));
 DFFHQNx1_ASAP7_75t_L \u_event_ctl.layer_enable_copy[1]$_DFFE_PP_ (.CLK(clk), .D(copy_next[1]), .QN(copy_n[1]));
 INVx1_ASAP7_75t_R _08_ (.A(copy_n[0]), .Y(copy[0]));
 INVx1_ASAP7_75t_R _09_ (.A(copy_n[1]), .Y(copy[1]));
 AO22x1_ASAP7_75t_R _10_ (.A1(accept), .A2(enable[0]), .B1(accept_n), .B2(copy[0]), .Y(fill_layer_enable[0]));
 AO22x1_ASAP7_75t_R _11_ (.A1(accept), .A2(enable[1]), .B1(accept_n), .B2(copy[1]), .Y(fill_layer_enable[1]));
 TIELOx1_ASAP7_75t_R _12_ (.L(low));
 assign scan_out = {2{low}};
endmodule
