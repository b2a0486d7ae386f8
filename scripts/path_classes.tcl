# Worst setup path of each class

source $::env(FLOW_DIR)/settings.tcl
set level $::env(DESIGN_NAME)
set input_stage $::env(CLASS_STAGE)
set report_file $::env(CLASS_REPORT)
proc fail {message} {
    puts "classes: FAILED: $message"
    exit 1
}

# Open the stage at SS
# The top's stages know whether the clock tree is built, and a tile stage
# takes propagated clocks only after it.
if {$level eq "attn_top"} {
    set clock_tree_built [expr {$input_stage >= "4"}]
    source $::env(FLOW_DIR)/open_stage.tcl
} else {
    source $::env(FLOW_COMMON)/open_stage.tcl
    if {$input_stage >= "4"} {
        set_propagated_clock [all_clocks]
    }
}
if {[string match 3_* $input_stage]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Classes of each level
# Each class names its paths by endpoint data pins, or by -from and -to
# lists. A data pin joins the first class whose pattern matches its full
# name. The patterns follow the RTL's instance names.
set classes(attn_tile) {
    {exponential       to  {^u_scalar\.u_exp\.}}
    {logarithm         to  {^u_scalar\.u_stats\.u_ln\.}}
    {accumulation      to  {^u_scalar\.u_stats\.|^u_dot\.g_bank}}
    {fp32_adders       to  {^u_dot\.g_reduce|^u_scalar\.u_add\.}}
    {multipliers       to  {^u_dot\.g_lane|^u_scalar\.u_mul\.}}
    {scalar_control    to  {^u_scalar\.}}
    {dot_control       to  {^u_dot\.}}
    {row_registers     to  {^u_(q|do|o)_row\.}}
    {other_registers   to  {.}}
    {input_ports       from_inputs {}}
    {output_ports      to_outputs {}}
}
set classes(attn_top) {
    {sram_reads        from_macro  fakeram_256x128}
    {tile_inputs       to_macro    attn_tile}
    {tile_outputs      from_macro  attn_tile}
    {apb_to_core       clocks      {pclk clk}}
    {core_to_apb       clocks      {clk pclk}}
    {spine_hops        to  {^u_(broadcast|collector)\.}}
    {writeback         to  {^u_writeback\.}}
    {sram_ports        to  {^u_sram_port\.}}
    {load_path         to  {^u_load_path\.}}
    {sequencer         to  {^u_sequencer\.}}
    {apb_registers     to  {^u_apb_regs\.}}
    {other_registers   to  {.}}
    {input_ports       from_inputs {}}
    {output_ports      to_outputs {}}
}
if {![info exists classes($level)]} {
    fail "no classes for $level"
}

# Sort the register data pins into the classes
set pattern_classes {}
foreach class $classes($level) {
    lassign $class name kind pattern
    if {$kind eq "to"} {
        lappend pattern_classes $name $pattern
        set class_pins($name) {}
    }
}
set data_pins [all_registers -data_pins]
foreach pin $data_pins {
    set pin_name [get_full_name $pin]
    foreach {name pattern} $pattern_classes {
        if {[regexp $pattern $pin_name]} {
            lappend class_pins($name) $pin
            break
        }
    }
}

# Describe one path
# Depth counts the cells between launch and capture, each by its output
# pin. Flavours count those cells by threshold voltage.
proc describe {path_end} {
    set cells {}
    set flavours {R 0 L 0 SL 0 other 0}
    set buffers 0
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set master [get_property $cell ref_name]
        lappend cells $master
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr flavours $flavour
        } else {
            dict incr flavours other
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
        }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    list [get_property $path_end slack] [llength $cells] $buffers $flavours $start $end
}

# Find the worst path of each class
set handle [open $report_file w]
puts $handle [format "# Worst setup paths of %s at %s, SS, by class" $level $input_stage]
puts $handle [format "%-18s %9s %6s %8s %5s %5s %5s  %s" class slack_ps depth buffers RVT LVT SLVT "start -> end"]
foreach class $classes($level) {
    lassign $class name kind pattern
    set options {}
    switch $kind {
        to {
            if {[llength $class_pins($name)] == 0} {
                puts "classes: $name has no endpoints"
                continue
            }
            set options [list -to $class_pins($name)]
        }
        from_inputs { set options [list -from [all_inputs -no_clocks]] }
        to_outputs { set options [list -to [all_outputs]] }
        from_macro { set options [list -from [get_cells -quiet -filter "ref_name == $pattern" *]] }
        to_macro {
            set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $pattern" *] -filter "direction == input"]
            set options [list -to $macro_pins]
        }
        clocks { set options [list -from [get_clocks [lindex $pattern 0]] -to [get_clocks [lindex $pattern 1]]] }
        default { fail "unknown class kind $kind" }
    }
    if {[llength [lindex $options 1]] == 0} {
        puts "classes: $name matches nothing at this level"
        continue
    }
    # One path comes back for each path group, so keep the worst of them
    set ends [find_timing_paths -path_delay max {*}$options -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "classes: $name has no constrained path"
        continue
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
        if {[get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    lassign [describe $worst] slack depth buffers flavours start end
    set line [format "%-18s %9.1f %6d %8d %5d %5d %5d  %s -> %s" $name $slack $depth $buffers \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $start $end]
    puts $handle $line
    puts "classes: $line"
}
close $handle
puts "classes: report in $report_file"
