# Global placement

source flow/setup.tcl
read_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure how full the rows are
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set fill [expr {$cell_area / $row_area}]

# Spread the cells a little beyond the rows' fill, which leaves room for repair
set density [expr {min(0.9, $fill + 0.1)}]
puts [format "global placement: rows %.0f um2, cells %.0f um2, fill %.3f, density %.3f" $row_area $cell_area $fill $density]

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $density -skip_io

save_stage global_place
puts "global placement: saved"
