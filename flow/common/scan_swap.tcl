# Scan flip-flops

set input_stage 2_2_pdn
source $::env(FLOW_COMMON)/open_stage.tcl

# Replace every DFFHQN by its SDFH twin
# The two share D, CLK and QN, but odb swaps only masters with the same pins,
# so each flip-flop is rebuilt under its own name. SE joins the scan enable.
# SI joins the flip-flop's own D net until the chains are stitched after
# placement, so that no input floats and every SI pin is timed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "no net $::env(SCAN_ENABLE_PORT)"
}
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH scan_name]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $::env(SCAN_EXEMPT_INSTANCES) {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr exempt
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan twin $scan_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops swapped, $exempt exempt"

set stage 2_3_scan
source $::env(FLOW_COMMON)/save_stage.tcl
