# P2 select setup reserve
# Run from the project root: P2_DEF=build/vct/place/vct.def openroad -exit -no_splash scripts/p2_reserve.tcl
# Give P2_SPEF to time on extracted wires; without it the wires are estimated from placement.
# P2_SPEF is a sign-off extraction, and P2_RUN names the sign-off run that wrote it, such as vct-a0.

# Take an extraction only from a finished sign-off run on this very layout
if {[info exists ::env(P2_SPEF)]} {
    if {![info exists ::env(P2_RUN)]} {
        puts "p2 reserve: FAIL  P2_SPEF is given without P2_RUN, the sign-off run that wrote it"
        exit 1
    }
    if {[catch {exec python3 scripts/spef_source.py --run $::env(P2_RUN) $::env(P2_DEF) $::env(P2_SPEF)} message]} {
        puts $message
        puts "p2 reserve: FAIL  $::env(P2_SPEF) is not an extraction of $::env(P2_DEF) as it is now"
        exit 1
    }
    puts $message
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set reserve 150.0

# Read the slow corner and the layout
foreach file {
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    fakeram_256x64.lib
} {
    read_liberty $lib_dir/$file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(P2_DEF)

# Time the functional mode
if {[info exists ::env(P2_CLOCK_TREE)] && $::env(P2_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(P2_SPEF)]} {
    read_spef $::env(P2_SPEF)
} else {
    estimate_parasitics -placement
}

# Find the select net and its single load
set select [get_nets -quiet u_write_band/p2_replace]
if {![llength $select]} {
    puts "p2 reserve: FAIL  no net u_write_band/p2_replace"
    exit 1
}
set loads [get_pins -quiet -of_objects $select -filter "direction == input"]
puts "p2 reserve: u_write_band/p2_replace drives [llength $loads] pin(s): [lmap pin $loads { get_full_name $pin }]"

# Report the worst setup path through it
report_checks -path_delay max -through $select -format full -fields {slew cap fanout}
set paths [find_timing_paths -path_delay max -through $select -group_path_count 1]
if {![llength $paths]} {
    puts "p2 reserve: FAIL  no timed path through the select net"
    exit 1
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
if {[llength $loads] != 1} {
    puts [format "p2 reserve: FAIL  the select net has %d loads, not 1" [llength $loads]]
    exit 1
}
if {$slack < $reserve} {
    puts [format "p2 reserve: FAIL  setup slack %.1f ps into the P2 select, under %.0f ps" $slack $reserve]
    exit 1
}
puts [format "p2 reserve: pass  setup slack %.1f ps into the P2 select (at least %.0f ps)" $slack $reserve]
