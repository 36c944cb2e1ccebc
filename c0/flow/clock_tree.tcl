# Clock trees of stepping C0

source flow/setup.tcl
read_stage place
source flow/corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners placed

# Take the SRAM clock gates off the clock net
# The tree builder would balance each gate as a register and clock its macro a gate delay later.
# The gates are hung on the tree afterwards instead, as A0 hung its SRAM buffers.
set gate_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock tree: the clock of [$inst getName] does not come from a clock gate"
    }
    set clock_input [$gate findITerm CLK]
    $gate setDoNotTouch 0
    $clock_input disconnect
    lappend gate_clocks $clock_input
}
puts "clock tree: [llength $gate_clocks] SRAM clock gates taken off the tree"

# Build the trees
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_skew 25

# Find the driver instance of a net, or nothing for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Tell whether a clock net hangs from the port through buffers alone
proc ungated_from {net port} {
    while {[$net getName] ne $port} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# List the leaf nets of the register tree, below buffers and free of clock gates
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![ungated_from $net clk]} continue
    dict set leaves [$net getName] [list $net [$driver getLocation]]
}
puts "clock tree: [dict size $leaves] ungated leaf nets"

# Hang each SRAM clock gate on the net that feeds the nearest leaf buffer
# The gate then takes the place of A0's own SRAM buffer, so its macro is clocked about as late as a
# leaf register. The gate itself is clocked a leaf buffer's delay earlier, which its enable must allow for.
set dbu [$block getDefUnits]
foreach iterm $gate_clocks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    dict for {name leaf} $leaves {
        lassign $leaf net location
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best [net_driver $net]
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    [$iterm getInst] setDoNotTouch 1
    puts [format "clock tree: %s beside %s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [$parent getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_skew -scenes ss
report_corners tree

# Order the scan chains by clock leaf
source flow/scan_order.tcl
estimate_parasitics -placement
report_corners scan_order

# Keep the P2 select reserve
# The 150 ps stay in hand for the tie-break change, on top of the normal uncertainty.
set select_register [get_cells {u_write_band/p3_replace*}]
set_clock_uncertainty -setup 170 [get_pins -of_objects $select_register -filter "name == CLK"]

# Repair slew and setup at the slow corner, then hold at both corners
report_limits tree
repair_design
report_limits repaired
report_corners repaired
repair_timing -setup -repair_tns 100
report_corners setup_repaired
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose

# Report the timing behind the tree
estimate_parasitics -placement
report_clock_skew -scenes ss
report_corners clock_tree
report_limits clock_tree
report_design_area
file mkdir $build/clock_tree
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/clock_tree/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/clock_tree/hold_ends.rpt

save_stage clock_tree
puts "clock tree: saved"
