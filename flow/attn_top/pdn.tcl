# Top power grid

set input_stage 2_1_floorplan
source $::env(FLOW_COMMON)/open_stage.tcl
set results $::env(RESULTS_DIR)

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 feed M5 straps in the spine and hub rows. M6 runs over
# the whole block and drops onto the tiles' M5 supply pins. M7 to M9 form
# the mesh that the bumps feed, and the M9 straps are the block's supply
# pins. M8 and M9 carry only power.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign $::env(PDN_$layer) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the core grid's layers
# Above M6 the default via arrays break the cut spacing, so the cut pitch is
# given for M6 to M7 and M8 to M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles
# The tiles' supply pins are M5 straps, which the core grid's M6 crosses.
define_pdn_grid -name tiles -macro -cells {^attn_tile$} -voltage_domains Core
add_pdn_connect -grid tiles -layers {M5 M6}

# Strap the SRAMs
# The SRAMs' supply pins are M4 rails along their full width. M5 straps over
# each macro join them to the core grid's M6.
define_pdn_grid -name srams -macro -cells {^fakeram_256x128$} -voltage_domains Core -halo 0.2
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

file delete -force $results/2_2_pdn_failed_vias.rpt
pdngen -failed_via_report $results/2_2_pdn_failed_vias.rpt

# Place the bumps
# VDD and VSS bumps alternate in both directions of a lattice centred on the
# die. Every pad is centred between the two straps of an M9 pair, so it
# covers one strap of each net, and feeds its own at three points along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch_x $::env(BUMP_PITCH_X)
set bump_pitch_y $::env(BUMP_PITCH_Y)
set bump_size $::env(BUMP_SIZE)
lassign $::env(PDN_M9) strap_width strap_spacing strap_pitch strap_offset
set columns [expr {int(($die_width - $bump_size) / $bump_pitch_x) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch_y) + 1}]
set pair_centre [expr {[$core xMin] / double($dbu) + $strap_offset + $strap_width + $strap_spacing / 2}]
set centred_x [expr {($die_width - ($columns - 1) * $bump_pitch_x) / 2}]
set first_x [expr {$pair_centre + $strap_pitch * round(($centred_x - $pair_centre) / $strap_pitch)}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch_y) / 2}]

# Collect the M9 straps of each net
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

# Find the feed points under each pad
set feeds {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$first_x + $column * $bump_pitch_x}]
        set y [expr {$first_y + $row * $bump_pitch_y}]
        set found 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_x strap_bottom strap_top
            if {abs($strap_x - $x) > $bump_size / 2} continue
            foreach shift {-1 0 1} {
                set feed_y [expr {$y + $shift * $bump_size / 3}]
                if {$feed_y >= $strap_bottom && $feed_y <= $strap_top} {
                    dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error [format "no %s strap under the bump at %.3f %.3f" $net_name $x $y]
        }
    }
}

# Write the feed points as the sign-off tool's power sources
set bump_file [open $results/2_2_pdn_bumps.toml w]
puts $bump_file "# Bump feed points of attn_top, written by flow/attn_top/pdn.tcl"
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
    puts $bump_file "sources.$net_name = \[\n    [join [dict get $feeds $net_name] ",\n    "],\n\]"
}
close $bump_file
puts [format "pdn: %d bumps on a %s x %s um lattice, %d VDD and %d VSS feed points" [expr {$rows * $columns}] \
    $bump_pitch_x $bump_pitch_y [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]]]

set stage 2_2_pdn
source $::env(FLOW_COMMON)/save_stage.tcl

# Time the unplaced design once before the checks
# The tiles' tile_id pins are tied, which the timer notes once a session when
# it first builds its graph. Doing that here keeps the note in the log and
# out of the constraint check's report.
report_worst_slack -max
source $::env(FLOW_COMMON)/checks.tcl
