# afg_top functional mode with 400 ps more setup uncertainty on the core clock, as if its period were 400 ps
source constraints/afg_top.func.sdc
set_clock_uncertainty -setup 424 [get_clocks core_clk]
