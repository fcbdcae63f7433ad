# Give the core clock 200 ps of source latency ahead of its port
/^create_clock -name clk /a set_clock_latency -source 200 [get_clocks clk]
