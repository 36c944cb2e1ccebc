# Repair and detailed placement

source flow/setup.tcl
read_stage spares
source flow/corners.tcl
file mkdir $build/place

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_corners spares

# Buffer the ports
buffer_ports -inputs -outputs

# Hold the P2 select to its reserve
# The B0 tie-break adds weak spare gates to this path, so paths into the select register must keep
# 150 ps of setup slack at the slow corner. The register gets 170 ps of extra uncertainty here, which
# leaves 20 ps for the clock tree and routing, and its single-load select net stays unbuffered.
set select_register [get_cells {u_write_band/p3_replace*}]
set select_net [get_nets -of_objects [get_pins -of_objects $select_register -filter "direction == input && name == D"]]
if {[llength [get_pins -of_objects $select_net -filter "direction == input"]] == 1} {
    set_dont_touch $select_net
}
set_clock_uncertainty -setup 190 [get_pins -of_objects $select_register -filter "name == CLK"]

# Repair slew, load and fan-out, then setup at the slow corner
report_limits placed
repair_design
report_limits repaired
run_hook setup_repair
report_corners repaired
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_corners place
report_limits place
report_design_area
report_checks -path_delay max -scene ss -group_path_count 200 -endpoint_path_count 1 -format end > $build/place/setup_ends.rpt
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} > $build/place/setup_paths.rpt

save_stage place
write_verilog $build/place/vct.v
puts "place: saved"
