$a\
setup b rise clk 5.000 u_other/D
