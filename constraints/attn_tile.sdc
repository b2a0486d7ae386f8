# Tile timing constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "attn_tile.sdc: unknown mode '$mode'"
}

# Units of the library
set_units -time ps -capacitance fF

# Core clock
# A speed grade gives its functional period in ps as CORE_PERIOD_PS. The
# 800 MHz design leaves it unset.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    set func_period 1250
}
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# Functional mode holds scan_en low and shift mode holds it high, as the
# tester does. The layout flow (mode flow) leaves it free, so that repair also
# sees the shift paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The branch register beside the tile pair drives the tile bus, and the result
# registers drive the collector's first registers in the spine. At SS either
# side spends about 90 ps of clock to output or 30 ps of setup, 120 ps in two
# buffers and up to 40 um of wire, and 30 ps of skew, so 24% of the cycle is
# kept outside the tile on each side: 300 ps at 800 MHz and 266.6 ps at
# 900 MHz. Shift mode keeps the same share of its own period. The early side is 0 ps, because a spine register's
# clock to output at FF (about 25 ps) covers its skew to the tile.
source /opt/signoff/sdc.tcl
set budget [expr {0.24 * $period}]
set outside [at_mean_arrival clk]

# Tile bus and reset
set bus_inputs [get_ports {rst_n bus_valid bus_op[*] bus_tag[*] bus_data[*]}]
set_input_delay {*}$outside -max $budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# Results
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Tile number
# The top ties tile_id to the instance number. It is timed as a bus input, so
# no exception is needed and the tile's views keep ordinary arcs on it.
set_input_delay {*}$outside -max $budget [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]
