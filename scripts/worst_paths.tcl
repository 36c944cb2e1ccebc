# Worst setup paths by group
# Run from the project root:
#   PATHS_DEF=build/vct/final/vct.def PATHS_SPEF=build/signoff/vct-a0/parasitics/SS.spef \
#   openroad -exit -no_splash scripts/worst_paths.tcl
# Prints the 20 worst setup ends of each path group at the slow corner, functional mode.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner and the routed layout
suppress_message STA 1212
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
read_def $::env(PATHS_DEF)

# Time the functional mode behind the tree on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(PATHS_SPEF)

# Report each group
# The groups are the two clocks, the reset pins and the bounded crossings.
foreach group {clk pclk asynchronous {path delay}} {
    puts "worst paths: group $group"
    report_checks -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 -format end
}
