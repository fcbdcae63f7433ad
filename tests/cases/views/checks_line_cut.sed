s/^setup a fall clk 22.004 u_reg\/D/setup a fall clk/
