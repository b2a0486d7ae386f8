# Synthesis with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting DESIGN_NAME]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results]
file mkdir $results $reports

set_thread_count [setting SYNTH_THREADS 4]

# Read the libraries
# The first library sets the units.
read_liberty {*}[setting LIB_FILES]
set_dont_use [setting DONT_USE_CELLS]
if {[info exists ::env(TECH_LEF)] && $::env(TECH_LEF) ne ""} {
    read_lef -tech $::env(TECH_LEF)
    read_lef -library {*}[setting SC_LEF_FILES]
}

# Keep every register of the RTL
# The sign-off RTL comparison pairs registers by name, so constant and equal
# registers must survive, and each flip-flop must hold the true value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(RESET_INPUTS)] && $::env(RESET_INPUTS) ne ""} {
    set_reset_inputs $::env(RESET_INPUTS)
}

# Read the design
set include_options {}
foreach folder [setting VERILOG_INCLUDE_DIRS .] {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}[setting VERILOG_FILES]
link_design $top

# Read the constraints
read_sdc -read_dir [setting SDC_INCLUDE_DIR /opt/signoff] [setting SDC_FILE]

# Build the netlist
synthesize -stages $results/stages

# Report and write
report_cell_usage -flat > $reports/synth_stat.rpt
puts "cells [llength [get_cells *]], registers [llength [all_registers -cells]]"
report_design_area
report_wns
report_tns
report_checks -path_count 5 > $reports/synth_paths.rpt
write_netlist -flat [setting SYNTH_NETLIST $results/1_synth.v]
puts "synthesis of $top done"
