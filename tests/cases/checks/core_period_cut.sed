# Cut the core clock's period to 900 ps
s/^create_clock -name clk -period \$core_period /create_clock -name clk -period 900 /
