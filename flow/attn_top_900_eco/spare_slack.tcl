# Spare ECO: slack through each used spare

source $::env(FLOW_DIR)/settings.tcl
define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $file
}
read_db $::env(RESULTS_DIR)/7_final.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/7_final.spef

# Read the used spares
set file [open $::env(ECO_MAPPING)]
gets $file header
set columns [split $header \t]
set rows {}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set row {}
    foreach column $columns value [split $line \t] {
        dict set row $column $value
    }
    lappend rows $row
}
close $file

# Time each spare's own pin
# A gate is timed through its output and a flip-flop at its D, the pin
# that the ECO connects, setup at SS and hold at FF.
set out [open $::env(ECO_SLACK_REPORT) w]
puts $out "gate\tspare\tpin\tsetup_ss_ps\thold_ff_ps\tslew_ss_ps"
set worst_setup 1e9
set worst_hold 1e9
foreach row $rows {
    set spare [dict get $row spare]
    set pin_name [expr {[dict get $row kind] eq "flop" ? "D" : "Y"}]
    set pin [get_pins $spare/$pin_name]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -corner SS] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -corner FF] 0]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path through $spare/$pin_name"
    }
    set setup_ps [expr {[$setup slack] * 1e12}]
    set hold_ps [expr {[$hold slack] * 1e12}]
    set slew_ps [get_property $pin slew_max]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" [dict get $row gate] $spare $pin_name $setup_ps $hold_ps $slew_ps]
    set worst_setup [expr {min($worst_setup, $setup_ps)}]
    set worst_hold [expr {min($worst_hold, $hold_ps)}]
}
close $out
puts [format "timing: %d used spares, worst setup %.1f ps at SS and hold %.1f ps at FF through their own pins" \
    [llength $rows] $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "a used spare misses timing"
}
