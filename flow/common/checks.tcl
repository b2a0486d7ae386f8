# Stage checks

set problems {}
set block [ord::get_db_block]

# Constraints reach every endpoint
set setup_report $::env(REPORTS_DIR)/$stage.check_setup.rpt
check_setup -verbose > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    lappend problems "constraint check: [lindex [split $findings \n] 0] (see $setup_report)"
}

# Macros are placed, legal and apart
set core [$block getCoreArea]
set grid [expr {max(1, [[$block getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend problems "macro $name has orientation [$macro getOrient]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend problems "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# Every supply pin is connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$unconnected > 5} {
    lappend problems "$unconnected supply pins are not connected in all"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} {
        lappend problems "supply net [$net getName] has no pin"
    }
    if {[llength [$net getSWires]] == 0} {
        lappend problems "supply net [$net getName] has no grid"
    }
}

puts "checks $stage: [llength $macros] macros, $unconnected unconnected supply pins, [llength $problems] problems"
foreach problem $problems {
    puts "FAIL: $problem"
}
if {[llength $problems] > 0} {
    error "$stage failed [llength $problems] checks"
}
