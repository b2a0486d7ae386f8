# Trace the scan chains

# Follow each chain from its scan_in port through the buffers and inverters
# that repair put on it, and hold it to the order that stitching wrote. An
# odd count of inverters on a hop would change the bits that the scan shift
# simulation expects, so it counts as a fault.
set block [ord::get_db_block]
set file [open $::env(SCAN_CHAIN_FILE)]
gets $file
set expected {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend expected $chain $name
}
close $file

# Step from a net to the next scan flip-flop or repeater on the chain
# A repeater counts only if its output continues the chain.
proc chain_step {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
            return [list flop [$pin getInst]]
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [repeater_output $inst]
        if {$output ne "NULL" && ([chain_step $output] ne "" || [llength [$output getBTerms]] > 0)} {
            return [list repeater $inst]
        }
    }
    return ""
}

proc repeater_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

set traced 0
set inverted 0
dict for {chain names} $expected {
    set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set position 0
    set inversions 0
    while {1} {
        if {$position == [llength $names] && [lsearch -exact [$net getBTerms] $out_bterm] >= 0} break
        set step [chain_step $net]
        if {$step eq ""} {
            error "chain $chain breaks after position $position at net [$net getName]"
        }
        lassign $step kind inst
        if {$kind eq "repeater"} {
            if {[string match INV* [[$inst getMaster] getName]]} {
                incr inversions
            }
            set net [repeater_output $inst]
            continue
        }
        if {[$inst getName] ne [lindex $names $position]} {
            error "chain $chain position $position reaches [$inst getName], not [lindex $names $position]"
        }
        if {$inversions % 2} {
            incr inverted
        }
        set inversions 0
        incr position
        incr traced
        set net [[$inst findITerm QN] getNet]
    }
}
puts "scan chains: $traced flip-flops traced in [dict size $expected] chains, $inverted hops with an odd count of inverters"
if {$inverted > 0} {
    error "$inverted scan hops invert"
}
