# Report cells and utilization

# Count the standard cells by threshold voltage
# Taps and fill are physical only and stay out of the counts. Utilization
# counts every cell but fill over the core rows, as the floorplan target does.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set flavours {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match TAPCELL* $name] || [$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set shares [lmap flavour {R L SL} {format "%.1f" [expr {100.0 * [dict get $flavours $flavour] / $cells}]}]
puts [format "utilization %s: %d cells, %.1f um2, %.1f%% of the rows, RVT %s%%, LVT %s%%, SLVT %s%%" \
    $stage $cells $cell_area [expr {100 * $placed_area / $row_area}] {*}$shares]
