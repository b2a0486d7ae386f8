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
# every wire becomes special wiring of its net, and every net becomes
# special but the new nets and the changed nets that have branches to draw.
source $::env(ECO_ROUTE_PLAN)
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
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
    if {![info exists is_changed($name)] || ($wire ne "NULL" && ![dict exists $route_plan $name])} {
        $net setSpecial
        incr held
    }
}
puts "routing: $held nets held as special wiring, $boxes shapes held"

# Leave only the branches to route
# A changed net of the spare top keeps the pins that its held wire reaches
# out of this session, so the router does not route them again beside that
# wire. It reaches the wire at anchors, pins of the net on the wire itself,
# and joins them to the pins off the wire.
set anchors 0
dict for {name entry} $route_plan {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no changed net $name in the route session"
    }
    foreach pin [dict get $entry held] {
        lassign $pin instance_name pin_name
        if {$instance_name eq "PIN"} {
            set port [$block findBTerm $pin_name]
            if {$port eq "NULL"} {
                error "no port $pin_name on $name"
            }
            $port disconnect
            continue
        }
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} {
            error "no instance $instance_name on $name"
        }
        $instance setDoNotTouch 0
        [$instance findITerm $pin_name] disconnect
    }
    foreach anchor [dict get $entry anchors] {
        lassign $anchor layer_name x1 y1 x2 y2
        set port [odb::dbBTerm_create $net "eco_anchor_$anchors"]
        $port setIoType INOUT
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        incr anchors
    }
}
puts "routing: [dict size $route_plan] changed nets of the spare top routed as branches from $anchors anchors"

# Route the changed nets on the ECO's layers alone
# The session's own count of violations takes in the held wire on the pins
# that it left out of their nets, so the joined layout is checked instead,
# after the splice.
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/7_1_scratch_drc.rpt -verbose 1

# Every net that the session routes must have wires
set unrouted {}
set routed 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routed
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "changed nets without wires: [join [lrange $unrouted 0 9] {, }]"
}
puts "routing: $routed changed nets routed on $::env(ECO_LAYERS)"
write_def $::env(ECO_SCRATCH_DEF)
