source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
# a latency that the generator does not carry
set_clock_latency -source 0.5 [get_clocks core_clk]
