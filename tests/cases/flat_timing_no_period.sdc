# the functional constraints with a setup uncertainty of most of the period, which no path meets
source constraints/betelgeuse_dir_func.sdc
set_clock_uncertainty -setup 1000 [get_clocks clk]
