// a reset synchronizer whose cleared second stage feeds the domain directly: a gate
// into the D of u_data.q, a buffer to the port ready and, in test mode only, a gate
// into the D of u_test.q. The clocked third stage is built but has no loads. The
// gate into u_spare.q has a tied-low input, so it carries nothing.
module htf_sector (clk, rst_n, scan_en, test_mode, din, dout, ready);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 output dout;
 output ready;
 wire one;
 wire zero;
 wire stage1_qn;
 wire stage1;
 wire stage2_qn;
 wire rst_async_n;
 wire stage3_qn;
 wire rst_clocked_n;
 wire data_next;
 wire data_qn;
 wire test_next;
 wire test_qn;
 wire spare_next;
 wire spare_qn;

 TIEHIx1_ASAP7_75t_R tie_one (.H(one));
 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage1_n  (.CLK(clk), .D(one), .QN(stage1_qn), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R \u_reset_sync.stage1_inv  (.A(stage1_qn), .Y(stage1));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage2_n  (.CLK(clk), .D(stage1), .QN(stage2_qn), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R \u_reset_sync.stage2_inv  (.A(stage2_qn), .Y(rst_async_n));
 DFFHQNx1_ASAP7_75t_R \u_reset_sync.stage3_n  (.CLK(clk), .D(rst_async_n), .QN(stage3_qn));
 INVx1_ASAP7_75t_R \u_reset_sync.stage3_inv  (.A(stage3_qn), .Y(rst_clocked_n));

 AND2x2_ASAP7_75t_R data_gate (.A(din), .B(rst_async_n), .Y(data_next));
 DFFHQNx1_ASAP7_75t_R \u_data.q  (.CLK(clk), .D(data_next), .QN(data_qn));
 INVx1_ASAP7_75t_R data_inv (.A(data_qn), .Y(dout));
 BUFx2_ASAP7_75t_R ready_buf (.A(rst_async_n), .Y(ready));
 AND2x2_ASAP7_75t_R test_gate (.A(rst_async_n), .B(test_mode), .Y(test_next));
 DFFHQNx1_ASAP7_75t_R \u_test.q  (.CLK(clk), .D(test_next), .QN(test_qn));
 AND2x2_ASAP7_75t_R spare_gate (.A(rst_async_n), .B(zero), .Y(spare_next));
 DFFHQNx1_ASAP7_75t_R \u_spare.q  (.CLK(clk), .D(spare_next), .QN(spare_qn));
endmodule
