# Repair and detailed placement

source flow/setup.tcl
read_stage spares
file mkdir $build/place

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Buffer the ports
# The test controls are constant in both modes, so the port buffering passes over them; they get
# their buffer by name and their trees from repair.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -buffer_name test_mode_port -net_name test_mode_buffered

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
repair_design -case_ports
set_opt_config -close_reachable 1
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $build/place/setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/place/setup_paths.rpt

save_stage place
write_verilog $build/place/vct.v
puts "place: saved"
