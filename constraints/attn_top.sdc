# Top timing constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode flow
}
if {$mode ni {func shift flow views}} {
    error "attn_top.sdc: unknown mode '$mode'"
}

# The timing views are written in functional mode without port drivers,
# because a timing model counts the driver's delay into every arc.
set drivers [expr {$mode ne "views"}]
if {$mode eq "views"} {
    set mode func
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
    set core_period 10000
} else {
    set core_period $func_period
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]

# Synthesis margin on the core clock
# Synthesis sizes counters and other long chains to meet its own estimate
# exactly, which leaves layout nothing for wires and clock skew. A speed
# grade can give synthesis alone a tighter setup, as SYNTH_SETUP_MARGIN_PS.
if {[info exists ::env(SYNTH_SETUP_MARGIN_PS)] && $::env(SYNTH_SETUP_MARGIN_PS) ne ""} {
    set_clock_uncertainty -setup [expr {40 + $::env(SYNTH_SETUP_MARGIN_PS)}] [get_clocks clk]
}
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Scan controls
# The layout flow (mode flow) leaves scan_en free, so that repair also sees
# the shift paths.
if {$mode eq "shift"} {
    # Hold scan_mode and scan_en high, as the tester does while shifting
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
} elseif {$mode eq "func"} {
    # Hold scan_mode and scan_en low, as in every functional use
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
    # Hold scan_mode low, because the reset bypass behind it has a whole
    # shift period in shift mode
    set_case_analysis 0 [get_ports scan_mode]
}

# Port drivers and loads
# Outputs keep the library's own slew limit of 320 ps, so that repair also
# buffers the wire from a port register to its pin.
if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 320 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The SRAMs have a typical view only, so their delays take 10% in place of
# 5%. Their setup and hold times both grow by 10%, and a hold check takes
# the early derate, so that one is above 1 too.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port budgets
source /opt/signoff/sdc.tcl

# Count the budgets from the top's own registers
# Flat timing of the whole hierarchy gives PORT_REFERENCE_PINS, the reference
# pin that the top's own sign-off chose for each clock, because the mean
# arrival over the flat netlist would take in the tiles' registers too.
proc port_reference {clock} {
    if {[info exists ::env(PORT_REFERENCE_PINS)] && [dict exists $::env(PORT_REFERENCE_PINS) $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::env(PORT_REFERENCE_PINS) $clock]]]
    }
    return [at_mean_arrival $clock]
}
set core_outside [port_reference clk]
set apb_outside [port_reference pclk]

# Load stream
set load_inputs [get_ports {s_axis_load_tdata[*] s_axis_load_tvalid s_axis_load_tlast}]
set_input_delay {*}$core_outside -max 560 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_output_delay {*}$core_outside -max 560 [get_ports s_axis_load_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_load_tready]

# P/dS stream
set pds_outputs [get_ports {m_axis_pds_tdata[*] m_axis_pds_tvalid m_axis_pds_tlast}]
set_output_delay {*}$core_outside -max 440 $pds_outputs
set_output_delay {*}$core_outside -min 0 $pds_outputs
set_input_delay {*}$core_outside -max 440 [get_ports m_axis_pds_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_pds_tready]

# Writeback pass-through
set writeback_inputs [get_ports {wb_s_data[*] wb_s_valid}]
set writeback_outputs [get_ports {wb_n_data[*] wb_n_valid}]
set_input_delay {*}$core_outside -max 680 $writeback_inputs
set_input_delay {*}$core_outside -min 0 $writeback_inputs
set_output_delay {*}$core_outside -max 680 $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs

# Core input hold in the layout flow
# The flow times both corners in one session, and its port budgets then
# count from another reference register than sign-off's, which times one
# corner a session. On the trunk-clocked top sign-off read a load-stream
# input 15.9 ps below the flow's own hold at FF (-7.3 ps, where the flow
# kept at least +8.6), so the layout flow repairs every core input against
# an arrival 16 ps earlier than its budget. A speed grade measures its own
# lead and gives it as FLOW_INPUT_HOLD_LEAD_PS.
if {$mode eq "flow"} {
    set input_hold_lead 16
    if {[info exists ::env(FLOW_INPUT_HOLD_LEAD_PS)] && $::env(FLOW_INPUT_HOLD_LEAD_PS) ne ""} {
        set input_hold_lead $::env(FLOW_INPUT_HOLD_LEAD_PS)
    }
    set_input_delay {*}$core_outside -min [expr {-$input_hold_lead}] \
        [concat $load_inputs [get_ports m_axis_pds_tready] $writeback_inputs]
}

# APB and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# Chains 0 to 15 shift on clk and chain 16 on pclk. The tester keeps a fifth
# of each clock's period outside the block.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.2 * $core_period}]
set apb_scan_budget [expr {0.2 * $apb_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

    # Give scan_en the shift clock's period
    # The tester switches scan_en only around shift cycles of 10 ns, so its
    # paths to every scan flip-flop, clock gate and tile get as many whole
    # core periods as fit in one shift period (eight at 800 MHz, nine at
    # 900 MHz), and hold stays at edge 0.
    set scan_en_periods [expr {int(10000 / $core_period)}]
    set_multicycle_path $scan_en_periods -setup -from [get_ports scan_en]
    set_multicycle_path [expr {$scan_en_periods - 1}] -hold -from [get_ports scan_en]
}

# Clock crossings
# clk and pclk are asynchronous, so hold has no meaning between them. Each
# crossing is still bounded to one functional core period, in shift mode
# too, so that a static multi-bit value has settled before the synchronized
# flag that qualifies it.

# Bound the crossings from clk to pclk, without hold
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the crossings from pclk to clk, without hold
set_max_delay $func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset changes at any moment and enters only its domain's reset
# synchronizer, so its path is bounded to one period of its own clock and hold
# is not checked. The input delay only names the domain. In scan modes the
# paths pass the synchronizers' bypass to the logic.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Bound rst_n to one core period, without hold
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound presetn to one APB period, without hold
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
