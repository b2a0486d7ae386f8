# Spare ECO: connections

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source $::env(ECO_EDIT)

proc fail {message} {
    puts "FAILED: $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "no pin $pin on [$inst getName]"
    }
    return $term
}

proc find_or_make_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        incr ::new_nets
    }
    return $net
}

# Record the cells and the clock and scan pins of the start
# Every cell keeps its master, place and orientation, and no clock, scan
# enable or scan input pin changes its net.
proc snapshot {} {
    set cells {}
    set scan {}
    foreach inst [$::block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {$pin in {CLK SE SI} || [[$term getMTerm] getSigType] eq "CLOCK"} {
                set net [$term getNet]
                lappend scan [list [$inst getName] $pin [expr {$net eq "NULL" ? "" : [$net getName]}]]
            }
        }
    }
    return [list [lsort $cells] [lsort $scan]]
}
lassign [snapshot] start_cells start_scan
puts "spares: [llength $start_cells] cells and [llength $start_scan] clock and scan pins in the start"

# Move one pin to a net
# A used spare is kept by dont_touch, which odb honours, so the mark is
# lifted for the connection and set again after it.
set new_nets 0
set moved 0
proc move_pin {inst pin net_name expected} {
    set term [find_term $inst $pin]
    set old [$term getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$expected ne "*" && $old_name ne $expected} {
        fail "[$inst getName]/$pin is on '$old_name', not on '$expected'"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect [find_or_make_net $net_name]
    $inst setDoNotTouch $kept
    incr ::moved
}

# Connect the used flip-flops
# D leaves its tie net for the new register's next state. The output keeps
# its scan net, which now also feeds the new gates.
foreach flop [dict get $edit flops] {
    set inst [find_inst [dict get $flop spare]]
    move_pin $inst D [dict get $flop d_net] [dict get $flop tie_net]
    set qn [[find_term $inst QN] getNet]
    if {$qn eq "NULL" || [$qn getName] ne [dict get $flop qn_net]} {
        fail "[dict get $flop spare]/QN is not on [dict get $flop qn_net]"
    }
    puts "spares: [dict get $flop spare] holds [dict get $flop register], D on [dict get $flop d_net]"
}

# Connect the used gates
# Every input leaves the group's tie net, and the output, which drove
# nothing, joins its new net.
foreach gate [dict get $edit gates] {
    set inst [find_inst [dict get $gate spare]]
    if {[[$inst getMaster] getName] ne [dict get $gate cell]} {
        fail "[dict get $gate spare] is not a [dict get $gate cell]"
    }
    dict for {pin net} [dict get $gate pins] {
        set term [find_term $inst $pin]
        if {[$term isInputSignal]} {
            move_pin $inst $pin $net [dict get $gate tie_net]
        } else {
            move_pin $inst $pin $net "*"
        }
    }
}

# Move the changed registers' inputs
foreach rewire [dict get $edit rewires] {
    move_pin [find_inst [dict get $rewire instance]] [dict get $rewire pin] [dict get $rewire net] \
        [dict get $rewire old_net]
}
puts "spares: $moved pins moved, $new_nets new nets"

# Hold the cells, clocks and scan to the start
lassign [snapshot] edit_cells edit_scan
if {$edit_cells ne $start_cells} {
    fail "a cell was added, moved, removed or resized"
}
if {$edit_scan ne $start_scan} {
    fail "a clock, scan enable or scan input pin changed its net"
}
puts "spares: no cell added, moved, removed or resized, no clock or scan pin changed"

# Check the changed nets
# Their wires stay, to be cut back from the pins that they lost and joined
# to their new pins after this stage.
set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no changed net $name"
    }
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        fail "changed net $name is a [$net getSigType] net"
    }
}
puts "routing: [llength $changed] changed nets, their wires kept"

set stage 7_0_edit
source $::env(FLOW_COMMON)/save_stage.tcl
