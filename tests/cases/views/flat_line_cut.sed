s/^setup a fall clk 22.400 u_reg\/D$/setup a fall clk/
