# Top constraints with a 700 ps core clock

source constraints/attn_top.sdc

# Redefine the core clock at 700 ps, keeping every constraint that names it
create_clock -name clk -period 700 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
