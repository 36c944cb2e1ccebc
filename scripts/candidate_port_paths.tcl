# Candidate port paths against the tree
# Run from the project root on a sign-off run's layout and extraction:
#   PATHS_ODB=build/signoff/c0-timing/layout/final.odb PATHS_SPEF=build/signoff/c0-timing/parasitics/SS.spef \
#   PATHS_CORNER=SS openroad -exit -no_splash scripts/candidate_port_paths.tcl
# Clock arrivals are the mid-point of early and late, as the register mean is.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(PATHS_CORNER)

# Read the corner's views and the routed layout
suppress_message STA 1212
foreach group {AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_*.lib.gz] 0]
}
foreach group {SEQ_LVT SEQ_RVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_*.lib] 0]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

# Time the functional mode behind the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "candidate paths: corner $corner"

# Give the mid-point of early and late clock arrival at a pin, in ps
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Find the reference pin of the port budgets
set mean [mean_clock_arrival clk]
set reference [lindex [at_mean_arrival clk] 3]
puts [format "candidate paths: register mean %.1f ps, reference %s at %.1f ps (early %.1f, late %.1f)" $mean \
    [get_full_name $reference] [arrival $reference] [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]]

# Group the registers behind the candidate ports by clock leaf
set ports [get_ports {candidate_valid candidate_data[*]}]
set registers {}
foreach path [find_timing_paths -path_delay max -from $ports -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [[get_property $path endpoint] instance]
}
set leaves {}
foreach register $registers {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend leaves $leaf [expr {[arrival $clock_pin] - $mean}]
}
puts "candidate paths: [llength $registers] registers on [dict size $leaves] leaves, offset from the mean (ps)"
dict for {leaf offsets} $leaves {
    puts [format "candidate paths: %-28s %4d registers %+6.1f to %+6.1f" $leaf [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Count the buffers between each port and its first gate
# Hold repair puts its delay here, so the count shows what the setup pays for hold.
set chains {}
foreach port $ports {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set count 0
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        incr count
        set net [[$inst findITerm Y] getNet]
    }
    dict incr chains $count
}
foreach count [lsort -integer [dict keys $chains]] {
    puts "candidate paths: [dict get $chains $count] ports with $count buffers ahead of the first gate"
}

# Report the worst setup and hold from the ports
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -from $ports -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "candidate paths: no $side path from the candidate ports"
    }
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set clock_pin [get_pins -of_objects [$end instance] -filter "name == CLK"]
    puts [format "candidate paths: worst %s slack %.1f ps into %s, clocked %+.1f ps from the mean" \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name $end] \
        [expr {[arrival $clock_pin] - $mean}]]
    report_checks -path_delay $side -from $ports -format full_clock_expanded -digits 1
}
