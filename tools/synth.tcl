# Tracker synthesis
# gatesyn tools/synth.tcl OUT_DIR LANES THREADS SDC RTL_FILES..

lassign $argv out_dir lanes threads sdc_file
set rtl_files [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list LVT
if {[info exists env(SYNTH_VT)] && $env(SYNTH_VT) ne ""} {
    set vt_list $env(SYNTH_VT)
}
puts "synthesis: LANES = $lanes, threads $threads, Vt $vt_list"
set_thread_count $threads

# Read the slow corner, first Vt first
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the regular-Vt sequential view for the clock gate that the RTL instantiates
if {"RVT" ni $vt_list} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    set_dont_use {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/*}
}

# Read the SRAM view last, as it counts in ns
read_liberty $lib_dir/fakeram_256x64.lib

# Read the layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    set tag [string index $vt 0]
    if {$vt eq "SLVT"} { set tag SL }
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef

# Bar cells
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches come only from the RTL or the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep the registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Read the design
read_rtl -top vct -parameter LANES=$lanes -ignore_assertions {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates and the stepping hook
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# Keep the reset synchronizers whole
# Their test bypass must stay a gate of its own, so that case analysis on test_mode cuts the reset
# port off every register but the first stage in the functional mode.
set_dont_touch [get_cells {u_core_reset_synchronizer u_apb_reset_synchronizer}]
set hook_cells [get_cells -quiet -hierarchical u_write_band/u_select_hook*]
set hook_nets [get_nets -quiet u_write_band/select_hook]
puts "synthesis: [llength $hook_cells] hook cells, [llength $hook_nets] hook nets kept"
if {[llength $hook_cells]} { set_dont_touch $hook_cells }
if {[llength $hook_nets]} { set_dont_touch $hook_nets }
set select_nets [get_nets -quiet u_write_band/p2_replace]
puts "synthesis: [llength $select_nets] P2 select nets named"

# Build, with the inner stages that guide the equivalence check
synthesize -effort high -stages $out_dir/stages
report_results
report_design_area
report_cell_usage -flat
write_netlist $out_dir/vct.v
