# Global placement of derivative D0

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

# Pad the bank multiplexers
# The read and drain registers each take one of 18 banks' read data, and their two multiplexer
# trees meet in the middle channel, where the router ran out of room (run r09). Two free sites on
# each side of their cells spread them.
proc fan_in {inst cells} {
    upvar $cells found
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $found [$source getName]]} continue
            dict set found [$source getName] $source
            fan_in $source found
        }
    }
}
set mux_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^u_write_band/(read|drain)_register\[} [string map {\\ {}} [$inst getName]]]} continue
    fan_in $inst mux_cells
}
set_placement_padding -left 2 -right 2 -instances [dict values $mux_cells]
puts "global placement: [dict size $mux_cells] multiplexer cells padded"

# Spread for the router's own capacity
set_routing_layers -signal M2-M7 -clock M4-M7
set_route_adjustments

# PLACE_FORM chooses the form of the placement (the make file passes it and the stamp holds it)
# "driven" runs the timing- and routability-driven placement, which reads the fixed pins. "skip_io"
# is the form of A0 and C0: -skip_io leaves the pins out and turns both aims off.
set form $::env(PLACE_FORM)
switch -- $form {
    driven {
        global_placement -timing_driven -routability_driven -density $density
    }
    skip_io {
        global_placement -timing_driven -routability_driven -density $density -skip_io
    }
    default { error "global placement: PLACE_FORM '$form' is neither driven nor skip_io" }
}
puts "global placement: form $form"

save_stage global_place
puts "global placement: saved"
