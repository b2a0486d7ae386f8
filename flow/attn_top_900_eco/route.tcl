# Spare ECO: route of the changed nets

source $::env(FLOW_DIR)/settings.tcl
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}

# Open the cut-back layout from its DEF
# This session only routes, and its database is thrown away. Its new wires
# reach the layout when they are joined to that DEF.
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
array set is_changed {}
foreach name $changed {
    set is_changed($name) 1
}

# Hold every wire as special wiring
# The router moves the wires of regular nets around new ones, clock trunks
# included, whatever their wire type. Special wiring is never touched, so
# every wire becomes special wiring of its net. Every other net becomes
# special too, and a changed net stays regular, so that the router joins its
# new pins to its held wires.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    if {![info exists is_changed([$net getName])]} {
        $net setSpecial
        incr held
    }
}
puts "routing: $held nets held as special wiring, $boxes shapes held"

# Route the changed nets on the ECO's layers alone
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route
set drc_report $::env(REPORTS_DIR)/7_1_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
}
puts "routing: $violations violations left"
if {$violations != 0} {
    error "the route of the changed nets left $violations violations (see $drc_report)"
}

# Every new net must be routed
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getSWires]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "new nets without wires: [join [lrange $unrouted 0 9] {, }]"
}
puts "routing: [llength $changed] changed nets routed on $::env(ECO_LAYERS)"
write_def $::env(ECO_SCRATCH_DEF)
