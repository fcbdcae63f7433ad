// Netlist without a single cell

module case_ports_only (a, y);
  input a;
  output y;
  assign y = a;
endmodule
