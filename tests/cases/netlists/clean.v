// Netlist with allowed cells only

module case_clean (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q_n;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_state.q_reg (.CLK(clk), .D(n1), .QN(q_n));
  AO332x1_ASAP7_75t_L u_mix (.A1(a), .A2(b), .A3(q_n), .B1(a), .B2(b), .B3(n1), .C1(a), .C2(q_n), .Y(y));
endmodule
