# Functional constraints with 600 ps more setup uncertainty on the core clock, which no path meets
source constraints/srt_func.sdc
set_clock_uncertainty -setup 625 [get_clocks clk]
