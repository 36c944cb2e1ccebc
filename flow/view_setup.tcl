# Hand-off view session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set view_dir $::env(VIEW_DIR)

# Read the libraries of one corner, as the flow reads the slow ones
# The SRAM has a typical view only, so every corner takes it. A file of the same name in the folder
# mended stands in for the kit's.
proc read_corner_libraries {corner {mended ""}} {
    global lib_dir
    set process [dict get {ss SS tt TT ff FF} $corner]
    foreach file {
        asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
        asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
        asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
        asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
        asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
        asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    } {
        set file [string map [list _SS_ _${process}_] $file]
        if {$mended ne "" && [file exists $mended/$file]} {
            read_liberty $mended/$file
        } else {
            read_liberty $lib_dir/$file
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
}
