# Detailed route

source flow/setup.tcl
set ::clock_tree_built 1
read_stage global_route
set_propagated_clock [all_clocks]
file mkdir $build/detail_route

# Route on the global guides, M1 only for the way into pins
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $build/detail_route/drc.rpt -verbose 1

save_stage detail_route
puts "detailed route: saved"
