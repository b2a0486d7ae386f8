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
set counts [dict create R 0 L 0 SL 0 other 0]
set left_out 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]
              || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        incr left_out
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$total == 0} {
    fail "no standard cells in $::env(CHECK_DEF)"
}
puts "vt: $level has $total standard cells; $left_out taps, fill and decap cells and $macros macros are left out"
foreach {vt label} {R RVT L LVT SL SLVT other other} {
    set count [dict get $counts $vt]
    puts [format "vt: %-5s %7d cells  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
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
if {$misses} {
    exit 1
}
puts "vt: $level meets the Vt mix"
