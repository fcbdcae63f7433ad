s/^hold a rise clk 18.000/hold a rise clk 10.000/
