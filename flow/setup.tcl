# Layout session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# Read the slow corner, LVT first, with the regular-Vt clock gate and the SRAM view last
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

# Bar cells that repair must not take
# DFFHQx4 has no scan twin, and regular-Vt cells stand only where the RTL names them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

# Read the design of an earlier stage
proc read_stage {stage} {
    global build sdc_file platform
    read_db $build/$stage/vct.odb
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

# Save the design of this stage
proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/vct.odb
    write_def $build/$stage/vct.def
}

# Run a hook of the layout tool, where its include names one
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} return
    if {[info procs ::hook_$name] eq ""} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    if {[info procs ::hook_$name] ne ""} {
        puts "hook: $name"
        ::hook_$name
    }
}

# Leave a quarter of M2 to M5 and M7 to the detailed router, and a tenth of M6
# M6 is the only horizontal layer over the SRAM columns, so every wire between the channels crosses
# there. No cell pin is reached on M6, and the router needs room on it only for the vias that pass
# through to M7. In run r06, 636 of the 801 tracks of overflow were on M6, none over its real tracks.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6 0.10
    set_global_routing_layer_adjustment M7 0.25
}
