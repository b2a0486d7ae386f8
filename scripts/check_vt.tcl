# Threshold voltage mix and leakage

set level $::env(CHECK_LEVEL)
proc fail {message} {
    puts "vt: FAILED: $message"
    exit 1
}

# Take the specification's limits, which settings may only tighten
set slvt_limit 25.0
set rvt_limit 30.0
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    if {![file exists $::env(CHECK_SETTINGS)]} {
        fail "missing settings $::env(CHECK_SETTINGS)"
    }
    source $::env(CHECK_SETTINGS)
    if {[info exists ::env(VT_SLVT_MAX_PCT)]} {
        if {$::env(VT_SLVT_MAX_PCT) > $slvt_limit} {
            fail "the settings allow $::env(VT_SLVT_MAX_PCT)% SLVT, above the specification's $slvt_limit%"
        }
        set slvt_limit $::env(VT_SLVT_MAX_PCT)
    }
    if {[info exists ::env(VT_RVT_MIN_PCT)]} {
        if {$::env(VT_RVT_MIN_PCT) < $rvt_limit} {
            fail "the settings allow $::env(VT_RVT_MIN_PCT)% RVT, below the specification's $rvt_limit%"
        }
        set rvt_limit $::env(VT_RVT_MIN_PCT)
    }
}
puts "vt: $level limits SLVT at most $slvt_limit%, RVT at least $rvt_limit%"

# Read the layout
foreach file [concat $::env(CHECK_LEF_FILES) $::env(CHECK_LIB_FILES) $::env(CHECK_DEF)] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
foreach lef $::env(CHECK_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
}
puts "vt: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

# Count the standard cells by threshold voltage
# Taps, fill and decap carry no logic, and macros are counted at their own level.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0 other 0]
set areas [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
set left_out 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]
              || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        incr left_out
        continue
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        set vt other
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    lappend cells $inst $vt
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL] + [dict get $areas other]}]
set macros_count [llength $macros]
if {$total == 0} {
    fail "no standard cells in $::env(CHECK_DEF)"
}
puts "vt: $level has $total standard cells; $left_out taps, fill and decap cells and $macros_count macros are left out"
foreach {vt label} {R RVT L LVT SL SLVT other other} {
    set count [dict get $counts $vt]
    puts [format "vt: %-5s %7d cells  %5.1f%%  %9.1f um2  %5.1f%%" $label $count [expr {100.0 * $count / $total}] \
        [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set rvt_share [expr {100.0 * [dict get $counts R] / $total}]

# Report leakage at the typical corner
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
set total_leakage ""
set macro_leakage ""
foreach line [split $report "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set total_leakage $value
    } elseif {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set macro_leakage $value
    }
}
if {$total_leakage eq "" || $macro_leakage eq ""} {
    puts $report
    fail "no leakage in the power report"
}
set own_leakage [expr {($total_leakage - $macro_leakage) * 1e6}]
puts [format "vt: %s TT leakage %.2f uW in its own cells, %.2f uW in macros with a typical view" \
    $level $own_leakage [expr {$macro_leakage * 1e6}]]

# Split the leakage by threshold voltage and by macro
set scene [sta::cmd_scene]
set leakages [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
foreach {inst vt} $cells {
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    dict set leakages $vt [expr {[dict get $leakages $vt] + [lindex $power 2] * 1e6}]
}
set macro_parts [dict create]
foreach inst $macros {
    set name [[$inst getMaster] getName]
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    dict lappend macro_parts $name [expr {[lindex $power 2] * 1e6}]
}

# Hold the mix to the limits
set misses 0
if {$slvt_share > $slvt_limit} {
    puts [format "vt: FAILED: SLVT is %.1f%% of the cells, above %s%%" $slvt_share $slvt_limit]
    incr misses
}
if {$rvt_share < $rvt_limit} {
    puts [format "vt: FAILED: RVT is %.1f%% of the cells, below %s%%" $rvt_share $rvt_limit]
    incr misses
}
set verdict [expr {$misses ? "misses" : "meets"}]

# Write the hand-off report
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set lines [list "Vt report of $level" "" "Layout: $::env(CHECK_DEF)" \
        "Leakage: typical corner (TT), with no switching activity" "" \
        [format "%-8s %8s %7s %12s %7s %14s" Flavour Cells Share "Area (um2)" Share "Leakage (uW)"]]
    foreach {vt label} {R RVT L LVT SL SLVT other Other} {
        lappend lines [format "%-8s %8d %6.1f%% %12.1f %6.1f%% %14.3f" $label [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
            [expr {100.0 * [dict get $areas $vt] / $total_area}] [dict get $leakages $vt]]
    }
    lappend lines [format "%-8s %8d %6.1f%% %12.1f %6.1f%% %14.3f" Total $total 100.0 $total_area 100.0 $own_leakage]
    lappend lines "" [format "Cell leakage at TT: %.3f uW" $own_leakage]
    lappend lines [format "Rule: SLVT at most %s%% of the cells, RVT at least %s%%. %s %s it, with SLVT at %.1f%% and RVT at %.1f%%." \
        $slvt_limit $rvt_limit $level $verdict $slvt_share $rvt_share]

    # Add the block total at the top
    # The tiles' timing views carry no leakage, so each tile counts with the
    # figure of its own report. The SRAMs have a typical view only, so their
    # part is an estimate.
    if {[info exists ::env(CHECK_TILE_REPORT)] && $::env(CHECK_TILE_REPORT) ne ""} {
        if {![file exists $::env(CHECK_TILE_REPORT)]} {
            fail "missing $::env(CHECK_TILE_REPORT)"
        }
        set file [open $::env(CHECK_TILE_REPORT)]
        set tile_text [read $file]
        close $file
        if {![regexp -line {^Cell leakage at TT: ([0-9.]+) uW$} $tile_text -> tile_leakage]} {
            fail "no cell leakage in $::env(CHECK_TILE_REPORT)"
        }
        if {![dict exists $macro_parts attn_tile]} {
            fail "no attn_tile instances in $::env(CHECK_DEF)"
        }
        set tiles [llength [dict get $macro_parts attn_tile]]
        set block_leakage [expr {$tiles * $tile_leakage + $own_leakage}]
        lappend lines "" "Block leakage at TT" "" \
            [format "%-34s %9s %11s %12s" Part Instances "Each (uW)" "Total (uW)"] \
            [format "%-34s %9d %11.3f %12.3f" "attn_tile, from its Vt report" $tiles $tile_leakage [expr {$tiles * $tile_leakage}]] \
            [format "%-34s %9s %11s %12.3f" "$level, its own cells" 1 "" $own_leakage]
        foreach name [lsort [dict keys $macro_parts]] {
            if {$name eq "attn_tile"} continue
            set parts [dict get $macro_parts $name]
            set sum [tcl::mathop::+ {*}$parts]
            set block_leakage [expr {$block_leakage + $sum}]
            lappend lines [format "%-34s %9d %11.3f %12.3f" "$name, estimate" [llength $parts] [expr {$sum / [llength $parts]}] $sum]
        }
        lappend lines [format "%-34s %9s %11s %12.3f" "Block, estimate" "" "" $block_leakage]
        lappend lines "" "The SRAM rows, and so the block total, are estimates, because the SRAMs have a typical timing view only."
        puts [format "vt: block TT leakage %.2f uW, %.2f uW of it in %d tiles, an estimate because of the SRAMs' typical view" \
            $block_leakage [expr {$tiles * $tile_leakage}] $tiles]
    }

    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $lines \n]
    close $file
    puts "vt: wrote $::env(CHECK_REPORT)"
}

if {$misses} {
    exit 1
}
puts "vt: $level meets the Vt mix"
