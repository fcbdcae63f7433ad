// Netlist with two excluded cells

module case_excluded (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q_n;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  HB1xp67_ASAP7_75t_R u_hold (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_state.q_reg (.CLK(clk), .D(n2), .QN(q_n));
  BUFx4_ASAP7_75t_SL u_out (.A(q_n), .Y(y));
endmodule
