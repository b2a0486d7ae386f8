# Top constraints with a late SRAM clock

source constraints/attn_top.sdc

# Add 300 ps of hold uncertainty at the SRAM clock pins, as a branch that
# arrives that much later than the hub registers would
set_clock_uncertainty -hold 300 [get_pins {u_sram_*/clk}]
