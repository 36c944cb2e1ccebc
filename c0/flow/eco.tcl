# Timing ECO of stepping C0

source flow/setup.tcl
read_stage detail_route
source flow/corners.tcl
file mkdir $build/eco

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep the P2 select reserve
set select_register [get_cells {u_write_band/p3_replace*}]
set_clock_uncertainty -setup 170 [get_pins -of_objects $select_register -filter "name == CLK"]

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/routed.spef
read_spef $build/eco/routed.spef
report_corners extracted
report_limits extracted

# Note the pins of every net and the place and cell of every instance
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}
set before [layout_state]

# Bring the latest SRAM clocks back into their window
# This extraction read the SRAM clocks of C0's layout of run r45 about 3 ps earlier than the
# sign-off's did, so a macro is taken back from 24 ps here (about 27 ps there), and only where it
# then stays after -7 ps here (about -4 ps there), 1 ps inside the window's early end.
set sram_window_late 24
set sram_window_early -7
source flow/sram_window.tcl

# Split the late port-register leaves off their parents
# 27 ps stays 3 ps inside the Floorplan section's 30 ps: on C0's layout of run r44 this extraction read
# the latest port register within 0.1 ps of the sign-off's figure.
set port_leaf_late 27
set port_leaf_reach 30
source flow/port_leaves.tcl

# Keep the margin behind the SRAMs on the extracted wires
# They made the worst multiplexer path at least 16 ps slower than the global route had estimated it.
source c0/flow/read_margin.tcl

# Repair the last misses
# Setup is repaired to 8 ps of slack, because the sign-off's timing of the same layout read
# up to 5.6 ps less than this extraction at the ports (run r07).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 8 -repair_tns 100
# C0's candidate data registers between 20 and 25 ps of hold share their port nets with registers
# that need hold delay, so they stay.
set port_clock_hold 25
source flow/port_clocks.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [layout_state]
set block [ord::get_db_block]
set changed {}
dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} { dict set changed $name 1 }
}
dict for {name cell} [dict get $after inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $build/eco/drc.rpt -verbose 1

# Report the timing of the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
read_spef $build/eco/eco.spef
report_clock_skew -scenes ss
report_port_offsets eco
report_sram_offsets eco
report_corners eco
report_limits eco
report_design_area
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/hold_ends.rpt

save_stage eco
puts "eco: saved"
