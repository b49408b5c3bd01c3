module westbury_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire g2_qn;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(g2_qn), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(f1_qn), .SE(scan_en), .SI(f1_qn), .QN(f2_qn));
 BUFx2_ASAP7_75t_R out0 (.A(f2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(f2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(f0_qn), .SE(low), .SI(g0_qn), .QN(g1_qn));
 SDFHx1_ASAP7_75t_R g2 (.CLK(clk), .D(g1_qn), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
 INVx2_ASAP7_75t_R out1 (.A(g2_qn), .Y(scan_out[1]));
endmodule
