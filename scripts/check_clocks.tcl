# Clock tree report

set level $::env(CHECK_LEVEL)
set corners {SS FF}
proc fail {message} {
    puts "clocks: FAILED: $message"
    exit 1
}
proc need {file} {
    if {$file eq "" || ![file exists $file]} {
        fail "missing file '$file'"
    }
}

# Read the layout with both corners' libraries
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(CHECK_LIBS_$corner) {
        need $lib
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(CHECK_LEF_FILES) {
    need $lef
    read_lef $lef
}
need $::env(CHECK_DEF)
puts "clocks: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

# Take the extracted parasitics, or estimate them from the placement
if {$::env(CHECK_SPEF_SS) ne "" || $::env(CHECK_SPEF_FF) ne ""} {
    foreach corner $corners {
        need $::env(CHECK_SPEF_$corner)
        read_spef -corner $corner $::env(CHECK_SPEF_$corner)
    }
    puts "clocks: parasitics from $::env(CHECK_SPEF_SS) and $::env(CHECK_SPEF_FF)"
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    puts "clocks: NOTE parasitics estimated from the placement, because no SPEF was given"
}

# Time the functional mode with the tree's own delays
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
need $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Pull the clock arrival at a pin out of the arrival report
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean]
}

# Report insertion delay and skew of clk at each corner
set misses 0
foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $text -> low high skew]} {
        puts $text
        fail "no latency of clk at $corner"
    }
    puts [format "clocks: %s clk %s  insertion delay %.1f to %.1f ps, skew %.1f ps" $level $corner $low $high $skew]
    if {$high <= 0} {
        puts "clocks: FAILED: clk has no tree at $corner"
        incr misses
    }
    foreach side {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$side -scenes $corner
        set text [sta::redirect_string_end]
        if {[regexp {Clock clk\n\s*(-?[0-9.]+) source latency (\S+) [^\n]*\n\s*(-?[0-9.]+) target latency (\S+) .*?\n-+\n\s*(-?[0-9.]+) } \
                $text -> source from target to worst]} {
            puts [format "clocks: %s clk %s  worst %s skew %.1f ps, from %s to %s" $level $corner $side $worst $from $to]
        } else {
            puts $text
            fail "no $side skew of clk at $corner"
        }
    }
}

# Report insertion delay and skew over the level's own flip-flops
# The figures above count every sink, at the top the intended leads of the
# SRAM and tile clock pins too. Here each register's arrival is the mean of
# its early and late arrival, as for the SRAM figures below.
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] eq "CORE"} {
        lappend registers $pin
    }
}
if {[llength $registers] == 0} {
    fail "no flip-flop on clk"
}
puts "clocks: $level [llength $registers] flip-flops on clk, without macro or tile pins"
foreach corner $corners {
    set arrivals {}
    foreach pin $registers {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            fail "no clock arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals $arrival
    }
    lassign [spread $arrivals] low high mean
    set early [lindex $registers [lsearch -exact -real $arrivals $low]]
    set late [lindex $registers [lsearch -exact -real $arrivals $high]]
    puts [format "clocks: %s clk %s  flip-flops only, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, from %s to %s" \
        $level $corner $low $high $mean [expr {$high - $low}] [get_full_name $early] [get_full_name $late]]
}

# Report the SRAM side of the top for the early SRAM clock
if {$level eq "attn_top"} {
    set srams [get_cells -filter "ref_name == fakeram_256x128" *]
    set tiles [get_cells -filter "ref_name == attn_tile" *]
    set port_registers {}
    foreach cell [get_cells u_sram_port.*] {
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend port_registers $cell
        }
    }
    if {[llength $srams] != 8 || [llength $port_registers] == 0} {
        fail "expected 8 SRAMs and the SRAM port registers"
    }
    foreach corner $corners {
        set sram_clock [lmap cell $srams { clock_arrival [get_pins [get_full_name $cell]/clk] $corner }]
        set register_clock [lmap cell $port_registers { clock_arrival [get_pins [get_full_name $cell]/CLK] $corner }]
        set tile_clock [lmap cell $tiles { clock_arrival [get_pins [get_full_name $cell]/clk] $corner }]
        if {"" in [concat $sram_clock $register_clock $tile_clock]} {
            fail "no clock arrival at some SRAM, register or tile clock pin at $corner"
        }
        lassign [spread $sram_clock] sram_low sram_high sram_mean
        lassign [spread $register_clock] register_low register_high register_mean
        lassign [spread $tile_clock] tile_low tile_high tile_mean
        puts [format "clocks: attn_top clk %s  SRAM clock pins %.1f to %.1f ps, SRAM port registers %.1f to %.1f ps, SRAM clock %.1f ps early" \
            $corner $sram_low $sram_high $register_low $register_high [expr {$register_mean - $sram_mean}]]
        puts [format "clocks: attn_top clk %s  tile clock pins %.1f to %.1f ps" $corner $tile_low $tile_high]
    }

    # Report hold slack at every SRAM input at FF
    set inputs {}
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    sta::redirect_string_begin
    report_checks -to $inputs -path_delay min -scenes FF -format end -group_path_count [llength $inputs] \
        -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] != [llength $inputs]} {
        puts "clocks: FAILED: [llength $slacks] of [llength $inputs] SRAM inputs have a hold check at FF"
        incr misses
    }
    if {[llength $slacks]} {
        lassign [spread $slacks] hold_low hold_high hold_mean
        set negative [llength [lsearch -all -regexp $slacks {^-}]]
        puts [format "clocks: attn_top FF hold slack at %d SRAM inputs: worst %.1f ps, mean %.1f ps, %d negative" \
            [llength $slacks] $hold_low $hold_mean $negative]
        if {$negative} {
            puts "clocks: FAILED: $negative SRAM inputs miss hold at FF"
            incr misses
        }
    }

    # Count the buffers and inverters on the nets into the SRAM inputs
    set path_cells [dict create]
    foreach pin $inputs {
        set net [get_nets -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                break
            }
            dict set path_cells [get_full_name $cell] [get_property $cell ref_name]
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    set hold_cells 0
    dict for {name master} $path_cells {
        if {[string match hold* $name] || [string match HB* $master]} {
            incr hold_cells
        }
    }
    puts "clocks: attn_top [dict size $path_cells] buffers and inverters on the nets into the SRAM inputs,\
        $hold_cells of them hold buffers or delay cells"
    set limit $::env(CHECK_HOLD_CELL_LIMIT)
    if {$hold_cells > $limit} {
        puts "clocks: FAILED: more hold cells at the SRAM pins than the $limit allowed"
        incr misses
    }
}

if {$misses} {
    fail "$misses findings above"
}
puts "clocks: $level passed"
