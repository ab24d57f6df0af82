# the functional constraints with the core clock's source 0.1 ns late, which moves every sink's arrival
source constraints/func.sdc
set_clock_latency -source 0.1 [get_clocks core_clk]
