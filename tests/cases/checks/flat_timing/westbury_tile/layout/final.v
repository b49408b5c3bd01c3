module westbury_tile (clk, chain_in_valid, chain_out_valid);
  input clk;
  input chain_in_valid;
  output chain_out_valid;
  wire west_qn;
  wire west_q;
  wire east_qn;
  DFFHQNx1_ASAP7_75t_R west (.CLK(clk), .D(chain_in_valid), .QN(west_qn));
  INVx1_ASAP7_75t_R west_inv (.A(west_qn), .Y(west_q));
  DFFHQNx1_ASAP7_75t_R east (.CLK(clk), .D(west_q), .QN(east_qn));
  INVx1_ASAP7_75t_R east_inv (.A(east_qn), .Y(chain_out_valid));
endmodule
