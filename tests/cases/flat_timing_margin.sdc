# the functional constraints with a setup margin that no core_clk path can meet
source constraints/pavonite_rce/func.sdc
set_clock_uncertainty -setup 990 [get_clocks core_clk]
