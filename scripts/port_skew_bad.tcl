# Port register clocked late
# Run from the project root: BUILD_DIR=build/c0 SDC_FILE=constraints/func.sdc BAD_DIR=DIR \
#     [BAD_OFFSET=31.5] [BAD_DELAY=22] LAYOUT -exit -no_splash scripts/port_skew_bad.tcl
# Copies the routed layout of BUILD_DIR with one buffer put between a port register's clock pin and its
# leaf net, and writes the copy to BAD_DIR/final. The register is the one whose clock arrival at SS lies
# nearest BAD_OFFSET ps after the mean once the buffer's expected delay BAD_DELAY (ps) is added, so that
# the port skew lies just over the specification's 30 ps.

source flow/setup.tcl
read_stage eco
set bad_dir $::env(BAD_DIR)
set wanted [expr {[info exists ::env(BAD_OFFSET)] ? $::env(BAD_OFFSET) : 31.5}]
file mkdir $bad_dir/final $bad_dir/work

# Time the functional mode on the extracted wires
proc time_extracted {name} {
    global platform bad_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $bad_dir/work/$name.spef
    read_spef $bad_dir/work/$name.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
time_extracted before

# Collect the clk registers on port paths
set data_inputs [get_ports {candidate_* track_* vector_*} -filter "direction == input"]
set data_outputs [get_ports {candidate_* track_* vector_*} -filter "direction == output"]
set clocked {}
foreach cell [all_registers -clock clk -edge_triggered -cells] { dict set clocked [get_full_name $cell] 1 }
set registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clocked $cell] && [llength [get_pins -quiet $cell/CLK]]} { dict set registers $cell/CLK 1 }
}

# Note each one's arrival against the mean
# The arrival is taken halfway between its early and late values, which the derates set apart.
proc offsets {pins} {
    set mean [mean_clock_arrival clk]
    set offsets {}
    foreach name $pins {
        set pin [get_pins $name]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        dict set offsets $name [expr {$arrival - $mean}]
    }
    return $offsets
}
set before [offsets [dict keys $registers]]
set spread [tcl::mathfunc::max {*}[lmap value [dict values $before] { expr {abs($value)} }]]
puts [format "port skew bad: %d port registers of clk, spread %.2f ps before" [dict size $before] $spread]

# Choose the register whose offset plus the buffer's delay lies nearest the wanted offset
set buffer_cell [expr {[info exists ::env(BAD_BUFFER)] ? $::env(BAD_BUFFER) : "BUFx2_ASAP7_75t_L"}]
set delay [expr {[info exists ::env(BAD_DELAY)] ? $::env(BAD_DELAY) : 22.0}]
set chosen ""
dict for {name value} $before {
    if {$chosen eq "" || abs($value + $delay - $wanted) < abs([dict get $before $chosen] + $delay - $wanted)} {
        set chosen $name
    }
}

# Delay the chosen register's clock
set leaf_name [get_full_name [get_nets -of_objects [get_pins $chosen]]]
puts [format "port skew bad: delaying %s, now %.2f ps after the mean, on %s" $chosen [dict get $before $chosen] $leaf_name]
set_routing_layers -signal M2-M7 -clock M4-M7
set_route_adjustments
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
set buffer [insert_buffer -load_pins [get_pins $chosen] -buffer_cell $buffer_cell -buffer_name port_skew_bad \
    -net_name port_skew_bad]
detailed_placement
check_placement -verbose

# Take the wires off the two clock nets and off every net of a cell that legalizing moved
set changed [list $leaf_name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend changed [$net getName] }
    }
}
set changed [lsort -unique $changed]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "port skew bad: [llength $changed] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $bad_dir/work/drc.rpt -verbose 1

# Report the spread on the new wires
time_extracted after
set after [offsets [dict keys $registers]]
set worst $chosen
dict for {name value} $after {
    if {abs($value) > abs([dict get $after $worst])} { set worst $name }
}
puts [format "port skew bad: %s now %.2f ps after the mean (%.2f ps later), spread %.2f ps at %s" $chosen \
    [dict get $after $chosen] [expr {[dict get $after $chosen] - [dict get $before $chosen]}] \
    [expr {abs([dict get $after $worst])}] $worst]

# Fill and write the copy
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
write_db $bad_dir/final/vct.odb
write_def $bad_dir/final/vct.def
puts "port skew bad: written to $bad_dir/final"
