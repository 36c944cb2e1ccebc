# Slow and fast corners

# Read the fast views of the same cells
# The SRAM has a typical view only, so both corners share it.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach file {
    asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
    asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
    asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
} {
    read_liberty $lib_dir/$file
}
set fast_libraries [lmap library [get_libs *_FF_*] { get_name $library }]
lappend fast_libraries fakeram_256x64

# Bar the fast twin of every barred slow cell
foreach library $fast_libraries {
    set slow [string map {_FF_ _SS_} $library]
    if {$slow eq $library} continue
    foreach cell [get_lib_cells $library/*] {
        set twin [get_lib_cells -quiet $slow/[get_name $cell]]
        if {$twin ne "" && [get_property $twin dont_use]} { set_dont_use $cell }
    }
}

define_scene ss -liberty $slow_libraries
define_scene ff -liberty $fast_libraries

# Report setup and hold at each corner
proc report_corners {stage} {
    foreach scene {ss ff} {
        puts [format "%s: %s setup worst %.1f total %.1f, hold worst %.1f total %.1f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Report the worst slew and load at each corner
proc report_limits {stage} {
    foreach scene {ss ff} {
        puts "$stage: $scene slew and capacitance"
        report_check_types -max_slew -max_capacitance -scenes $scene -digits 1
    }
}
