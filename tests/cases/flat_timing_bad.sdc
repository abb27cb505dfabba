# the functional constraints with 400 ps of setup uncertainty on clk, which no
# register-to-SRAM path of the bank meets
source constraints/cqm_top.func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
