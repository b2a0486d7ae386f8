# Spare cells

# The work runs in procedures of its own namespace, so that no variable of
# the stitching script that sources this file is touched.
namespace eval ::spares {}

# Kind of a spare cell, from its master (NAND2xp5_ASAP7_75t_R is nand2)
proc ::spares::kind {master_name} {
    if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> base]} {
        error "spare_cells.tcl: cannot name the kind of $master_name"
    }
    string tolower $base
}

# Index of the control region box that holds a point, or -1
proc ::spares::region_of {boxes x y} {
    set index 0
    foreach box $boxes {
        lassign $box name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $index
        }
        incr index
    }
    return -1
}

# Pick sites by the farthest-point rule
# Each site is the point farthest from the sites picked so far, by the
# Manhattan distance times the point's weight. The first is the point
# nearest the middle of the points. Ties go to the earlier point, so that
# a run repeats.
proc ::spares::farthest {points count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set middle_x [expr {$sum_x / [llength $points]}]
    set middle_y [expr {$sum_y / [llength $points]}]
    set next 0
    set nearest Inf
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set next $index
        }
        incr index
    }

    set distances [lrepeat [llength $points] Inf]
    set picked {}
    while {[llength $picked] < $count} {
        lappend picked $next
        lassign [lindex $points $next] site_x site_y
        set updated {}
        set farthest -1.0
        set index 0
        foreach point $points distance $distances {
            lassign $point x y weight
            set here [expr {$weight * (abs($x - $site_x) + abs($y - $site_y))}]
            if {$here < $distance} {
                set distance $here
            }
            lappend updated $distance
            if {$distance > $farthest} {
                set farthest $distance
                set next $index
            }
            incr index
        }
        set distances $updated
    }
    return $picked
}

# Farthest point of a set from the nearest site, in plain um
proc ::spares::reach {points sites} {
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach site $sites {
            set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
    }
    return $worst
}

# Place a row of cells centred on a point of the area
# The cells stand side by side in the point's row, kept inside that row's
# piece and on its sites. Detailed placement later legalizes them.
proc ::spares::place_row {insts point} {
    variable dbu
    lassign $point x y weight row_x1 row_x2 row_y orient site_width
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {max($row_x1, min($left, $row_x2 - $width))}]
    set left [expr {$row_x1 + $site_width * (($left - $row_x1) / $site_width)}]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
}

proc ::spares::insert {} {
    variable dbu
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set grid $::env(SPARE_GRID)

    # Find the masters
    set group_masters {}
    foreach name [concat $::env(SPARE_GROUP_CELLS) $::env(SPARE_FLOP_CELL)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare_cells.tcl: no master $name"
        }
        if {$name ne $::env(SPARE_FLOP_CELL)} {
            lappend group_masters $master
        }
    }
    set flop_master [$db findMaster $::env(SPARE_FLOP_CELL)]
    if {$::env(SPARE_TIE_LOW) ni $::env(SPARE_GROUP_CELLS)} {
        error "spare_cells.tcl: the tie cell $::env(SPARE_TIE_LOW) is not in a group"
    }
    set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
    if {$scan_enable eq "NULL"} {
        error "spare_cells.tcl: no net $::env(SCAN_ENABLE_PORT)"
    }

    # Box the control regions
    # Each is the bounding box of the placed instances that its patterns
    # find, in um.
    set boxes {}
    foreach {name include exclude} $::env(SPARE_CONTROL_REGIONS) {
        set found 0
        set x1 Inf
        set y1 Inf
        set x2 -Inf
        set y2 -Inf
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set inst_name [$inst getName]
            set wanted 0
            foreach pattern $include {
                if {[string match $pattern $inst_name]} {
                    set wanted 1
                }
            }
            foreach pattern $exclude {
                if {[string match $pattern $inst_name]} {
                    set wanted 0
                }
            }
            if {!$wanted} continue
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
            set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
            set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
            set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
            incr found
        }
        if {$found == 0} {
            error "spare_cells.tcl: no instance for the control region $name"
        }
        lappend boxes [list $name $x1 $y1 $x2 $y2]
        puts [format "spares: control region %s, %d instances in %.1f %.1f %.1f %.1f um" $name $found $x1 $y1 $x2 $y2]
    }

    # Sample the standard-cell area
    # Points lie every SPARE_GRID um along every fourth row, outside macros,
    # tiles and placement blockages. A point in a control region weighs
    # double.
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set lowest Inf
    foreach row $rows {
        set lowest [expr {min($lowest, [[$row getBBox] yMin])}]
    }
    set points {}
    foreach row $rows {
        set box [$row getBBox]
        if {round(([$box yMin] - $lowest) / double($row_height)) % 4 != 0} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set site_width [[$row getSite] getWidth]
        for {set x [expr {[$box xMin] / double($dbu) + $grid / 2}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $grid}]} {
            set x_dbu [expr {round($x * $dbu)}]
            set y_dbu [expr {round($y * $dbu)}]
            set blocked 0
            foreach keep_out $keep_outs {
                lassign $keep_out bx1 by1 bx2 by2
                if {$x_dbu >= $bx1 && $x_dbu < $bx2 && $y_dbu >= $by1 && $y_dbu < $by2} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            set weight [expr {[region_of $boxes $x $y] >= 0 ? 2 : 1}]
            lappend points [list $x $y $weight [$box xMin] [$box xMax] [$box yMin] [$row getOrient] $site_width]
        }
    }
    set control_points {}
    foreach point $points {
        if {[lindex $point 2] == 2} {
            lappend control_points $point
        }
    }
    puts [format "spares: %d points of the area every %.2f um, %d of them in control regions" \
        [llength $points] $grid [llength $control_points]]

    # Place the groups
    # Each gate input of a group hangs on the group's TIELO, and every
    # output is left free.
    set rows_out {}
    set kept {}
    set group_sites {}
    set group_nets {}
    set group_count $::env(SPARE_GROUPS)
    set group 0
    foreach index [farthest $points $group_count] {
        set point [lindex $points $index]
        set label [format "g%02d" $group]
        set insts {}
        foreach master $group_masters {
            set inst [odb::dbInst_create $block $master "spare_${label}_[kind [$master getName]]"]
            lappend insts $inst
            lappend kept $inst
        }
        place_row $insts $point
        set tie_net [odb::dbNet_create $block "spare_${label}_lo"]
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq $::env(SPARE_TIE_LOW)} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        lassign $point x y
        set region [region_of $boxes $x $y]
        set region_name [expr {$region >= 0 ? [lindex $boxes $region 0] : "elsewhere"}]
        foreach inst $insts {
            set master_name [[$inst getMaster] getName]
            set net_name [expr {[string match TIEHI* $master_name] ? "-" : [$tie_net getName]}]
            lappend rows_out [list [$inst getName] [kind $master_name] $master_name $label $region_name - \
                [format %.3f $x] [format %.3f $y] $net_name]
        }
        lappend group_sites [list $x $y]
        lappend group_nets $tie_net
        incr group
    }

    # Place the flip-flops of each clock
    # They cover their clock's region alone. Each is clocked by the ungated
    # net of its clock port and joins the chains when they are stitched,
    # with SI parked on its D net until then, as every scan flip-flop is.
    set claimed {}
    foreach {clock count region} $::env(SPARE_FLOPS) {
        if {$region ne ""} {
            lappend claimed $region
        }
    }
    set flop_sites {}
    foreach {clock count region} $::env(SPARE_FLOPS) {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "spare_cells.tcl: no net on the clock port $clock"
        }
        set clock_net [$port getNet]
        set clock_points {}
        foreach point $points {
            lassign $point x y
            set inside [region_of $boxes $x $y]
            set name [expr {$inside >= 0 ? [lindex $boxes $inside 0] : ""}]
            if {$region ne "" ? $name eq $region : $name ni $claimed} {
                lappend clock_points $point
            }
        }
        if {[llength $clock_points] < $count} {
            error "spare_cells.tcl: $count flip-flops on $clock, but only [llength $clock_points] points in its region"
        }
        set sites {}
        set number 0
        foreach index [farthest $clock_points $count] {
            set point [lindex $clock_points $index]
            lassign $point x y
            set inst [odb::dbInst_create $block $flop_master "spare_ff_${clock}_$number"]
            place_row [list $inst] $point
            set nearest 0
            set best Inf
            set group 0
            foreach site $group_sites {
                set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $group
                }
                incr group
            }
            set tie_net [lindex $group_nets $nearest]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SI] connect $tie_net
            set inside [region_of $boxes $x $y]
            set region_name [expr {$inside >= 0 ? [lindex $boxes $inside 0] : "elsewhere"}]
            lappend rows_out [list [$inst getName] flop [$flop_master getName] [format "g%02d" $nearest] $region_name \
                $clock [format %.3f $x] [format %.3f $y] [$tie_net getName]]
            lappend sites [list $x $y]
            incr number
        }
        dict set flop_sites $clock [list $sites $clock_points]
    }
    global_connect

    # Keep the gates and ties as they are
    # odb refuses to connect a pin of a dont_touch cell, so the mark comes
    # after every connection, supplies included.
    foreach inst $kept {
        $inst setDoNotTouch 1
    }

    # Report the rule's figures
    # The farthest point of the area from a group, and of each clock's
    # region from a flip-flop of that clock, over the whole and over the
    # control regions, in plain um.
    puts [format "spares: %d groups, farthest point %.1f um from a group, %.1f um in the control regions" \
        $group_count [reach $points $group_sites] [reach $control_points $group_sites]]
    dict for {clock entry} $flop_sites {
        lassign $entry sites clock_points
        set clock_control {}
        foreach point $clock_points {
            if {[lindex $point 2] == 2} {
                lappend clock_control $point
            }
        }
        set control_reach [expr {[llength $clock_control] ? [format %.1f [reach $clock_control $sites]] : "-"}]
        puts [format "spares: %d flip-flops on %s, farthest point of its region %.1f um from one, %s um in the control regions" \
            [llength $sites] $clock [reach $clock_points $sites] $control_reach]
    }

    # Write the spare list
    set file [open $::env(RESULTS_DIR)/spare_cells.tsv w]
    puts $file "instance\tkind\tcell\tgroup\tregion\tclock\tx\ty\ttie_net"
    foreach row $rows_out {
        puts $file [join $row \t]
    }
    close $file
    puts "spares: [llength $rows_out] cells inserted, listed in $::env(RESULTS_DIR)/spare_cells.tsv"
}

::spares::insert
