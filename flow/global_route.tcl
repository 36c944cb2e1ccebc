# Global route

source flow/setup.tcl
read_stage clock_tree
source flow/corners.tcl
file mkdir $build/global_route

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Route on M2 to M7, clocks from M4 up
# M8 and M9 belong to the top, and M1 carries the cell pins and rails alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Route with up to 100 rounds against overflow
# The default stops after two rounds that gain little, which left 8 edges one track over in run r09.
set_route_adjustments
global_route -congestion_report_file $build/global_route/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corners routed
report_limits routed

# Keep the P2 select reserve
set select_register [get_cells {u_write_band/p3_replace*}]
set_clock_uncertainty -setup 170 [get_pins -of_objects $select_register -filter "name == CLK"]

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
# Remove the first report and the first routing's markers, since the router writes the report again at
# the end only where some edge is still over
# Where the last routing leaves no edge over, the router copies the markers that an earlier routing left
# in the database into its report, so they are removed as well. C1's first routing ended one track over on
# one edge, and its report then named that edge although the last routing had none.
file delete $build/global_route/congestion.rpt
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} { odb::dbMarkerCategory_destroy $first_markers }
global_route -end_incremental

# Route the whole design again where the last routing left an edge over
# The incremental routing reroutes only the nets that the repair changed, so an overflow that the repair
# left in a full channel stays, and a whole routing removes it. C1's middle channel ended five edges one
# track over after the incremental routing, and the whole routing ended with none.
if {[file exists $build/global_route/congestion.rpt]} {
    file delete $build/global_route/congestion.rpt
    set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$first_markers ne "NULL"} { odb::dbMarkerCategory_destroy $first_markers }
    global_route -congestion_report_file $build/global_route/congestion.rpt -congestion_iterations 100 -verbose
}

# State the overflow of the last routing, none included
# This run states the count itself, and the overflow check reads it with the router's report.
set edges 0
if {[file exists $build/global_route/congestion.rpt]} {
    set report [open $build/global_route/congestion.rpt]
    set edges [regexp -all -line {^violation type:} [read $report]]
    close $report
}
set summary [open $build/global_route/overflow.rpt w]
puts $summary "edges over derated capacity: $edges"
close $summary
puts "global route: $edges gcell edges over their derated capacity"

# Report the routed timing
estimate_parasitics -global_routing
report_clock_skew -scenes ss
report_corners global_route
report_limits global_route
report_design_area
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/global_route/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/global_route/hold_ends.rpt

save_stage global_route
puts "global route: saved"
