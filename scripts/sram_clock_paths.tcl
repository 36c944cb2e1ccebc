# SRAM clock and port register timing
# Run from the project root on a sign-off run's layout and extraction:
#   PATHS_ODB=build/signoff/c0-timing/layout/final.odb PATHS_SPEF=build/signoff/c0-timing/parasitics/SS.spef \
#   PATHS_CORNER=SS openroad -exit -no_splash scripts/sram_clock_paths.tcl
# PATHS_DEF may stand in for PATHS_ODB. Clock arrivals are the mid-point of early and late, as the
# register mean is. With PATHS_WINDOW="EARLY LATE" (ps from the mean, such as "-5 30") the script also
# fails where a macro is clocked outside that window.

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
if {[info exists ::env(PATHS_ODB)]} {
    read_db $::env(PATHS_ODB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $::env(PATHS_DEF)
}
read_spef $::env(PATHS_SPEF)

# Time the functional mode behind the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "sram clock paths: corner $corner"

# Give the mid-point of early and late clock arrival at a pin, in ps
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Measure the register mean of each clock
foreach clock {clk pclk} {
    set mean($clock) [mean_clock_arrival $clock]
    puts [format "sram clock paths: %s register mean %.1f ps" $clock $mean($clock)]
}
report_clock_skew -setup -digits 1

# Report the worst slack of a path set, or nothing
proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

# Compare each SRAM and its gate with the register mean, beside its worst paths
# Into the macro counts its ce_in, we_in, addr_in and wd_in pins, out of it the read data.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set offsets {}
puts "sram clock paths: macro, gate and macro clock against the mean, worst setup at the enable, into and out of the macro, worst hold into it (ps)"
foreach macro $macros {
    set name [get_full_name $macro]
    set gate [string map {u_macro u_clock_gate/u_icg} $name]
    set gate_offset [expr {[arrival [get_pins $gate/CLK]] - $mean(clk)}]
    set macro_offset [expr {[arrival [get_pins $name/clk]] - $mean(clk)}]
    lappend offsets $macro_offset
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    puts [format "sram clock paths: %-40s %+6.1f %+6.1f %+6.1f %+6.1f %+6.1f %+6.1f" $name $gate_offset $macro_offset \
        [worst_slack max -to [get_pins $gate/ENA]] [worst_slack max -to $inputs] [worst_slack max -through $outputs] \
        [worst_slack min -to $inputs]]
}
puts [format "sram clock paths: macros %+.1f to %+.1f ps from the mean, average %+.1f" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]

# Hold the macros to the window, where one is given
if {[info exists ::env(PATHS_WINDOW)]} {
    lassign $::env(PATHS_WINDOW) early late
    set outside [llength [lmap offset $offsets { expr {$offset < $early || $offset > $late ? 1 : [continue]} }]]
    puts "figure sram_outside_window $outside"
    if {$outside} {
        puts [format "sram clock paths: FAIL  %d of %d macros clocked outside %+.1f to %+.1f ps from the mean" \
            $outside [llength $offsets] $early $late]
        exit 1
    }
    puts [format "sram clock paths: pass  every macro within %+.1f to %+.1f ps of the mean" $early $late]
}

# Report the worst path of a path set, or nothing
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    set path [lindex $paths 0]
    return [format "%+.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the worst paths into each kind of SRAM pin, at the gate enables and out of the read data
set macro_pins {}
foreach kind {ce_in we_in addr_in wd_in} {
    set pins [get_pins -of_objects $macros -filter "name =~ $kind*"]
    set macro_pins [concat $macro_pins $pins]
    puts "sram clock paths: setup into $kind [worst max -to $pins]"
    puts "sram clock paths: hold into $kind [worst min -to $pins]"
}
set enables [lmap macro $macros { get_pins [string map {u_macro u_clock_gate/u_icg/ENA} [get_full_name $macro]] }]
puts "sram clock paths: setup at the gate enables [worst max -to $enables]"
puts "sram clock paths: hold at the gate enables [worst min -to $enables]"
set read_data [get_pins -of_objects $macros -filter "name =~ rd_out*"]
puts "sram clock paths: setup out of rd_out [worst max -through $read_data]"
puts "sram clock paths: hold out of rd_out [worst min -through $read_data]"
set write_band_data [get_pins -of_objects [get_cells u_write_band/*u_macro] -filter "name =~ rd_out*"]
puts "sram clock paths: setup out of the write band [worst max -through $write_band_data]"
set read_band_data [get_pins -of_objects [get_cells u_read_band/*u_macro] -filter "name =~ rd_out*"]
puts "sram clock paths: setup out of the read band [worst max -through $read_band_data]"
set read_register [get_pins -of_objects [get_cells {u_write_band/read_register*}] -filter "name == D"]
puts "sram clock paths: setup from the write band into the read register [worst max -through $write_band_data -to $read_register]"

# Show the worst path of each side in full
report_checks -path_delay max -to $enables -format full_clock_expanded -digits 1
report_checks -path_delay max -to $macro_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -to $macro_pins -format full_clock_expanded -digits 1
report_checks -path_delay max -through $write_band_data -format full_clock_expanded -digits 1
report_checks -path_delay max -through $read_band_data -format full_clock_expanded -digits 1
report_checks -path_delay max -through $write_band_data -to $read_register -format full_clock_expanded -digits 1

# List the cells that drive a pin, back to the first with more than one input
proc driver_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        lappend chain "[[$driver getMaster] getName] [$driver getName]"
        set inputs [lmap other [$driver getITerms] {
            if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
            set other
        }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return [join $chain " <- "]
}

# Show the drivers of each SRAM's ce_in and of its gate's enable
foreach macro $macros {
    set db_macro [sta::sta_to_db_inst $macro]
    set db_gate [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [get_pins -of_objects $macro -filter "name == clk"]] -filter "direction == output"]]]
    puts "sram clock paths: [get_full_name $macro] ce_in from [driver_chain [$db_macro findITerm ce_in]]"
    puts "sram clock paths: [get_full_name $macro] enable from [driver_chain [$db_gate findITerm ENA]]"
}

# Find the registers on port paths of each clock
# They are the capturing registers of paths from the data inputs and the launching registers of
# paths to the outputs.
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] in {clk pclk rst_n presetn scan_en test_mode}} continue
    lappend inputs $port
}
set register_cells {}
foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend register_cells [[get_property $path endpoint] instance]
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000] {
    lappend register_cells [[get_property $path startpoint] instance]
}
set seen {}
foreach clock {clk pclk} { set arrivals($clock) {} }
foreach cell $register_cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    set leaf [get_full_name [get_nets -of_objects $pin]]
    lappend arrivals($clock) [list [expr {[arrival $pin] - $mean($clock)}] $name $leaf]
}

# Report the spread of the port registers and the leaves of the farthest
foreach clock {clk pclk} {
    set ranked [lsort -real -index 0 $arrivals($clock)]
    if {![llength $ranked]} continue
    set early [lindex $ranked 0]
    set late [lindex $ranked end]
    puts [format "sram clock paths: %s port registers %d, %+.1f to %+.1f ps from the mean" $clock [llength $ranked] \
        [lindex $early 0] [lindex $late 0]]
    set leaves {}
    foreach entry $ranked {
        lassign $entry offset name leaf
        if {abs($offset) < 15} continue
        dict lappend leaves $leaf $offset
    }
    dict for {leaf offsets} $leaves {
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == output"]]
        set location ""
        if {$driver ne ""} {
            set box [[sta::sta_to_db_inst $driver] getBBox]
            set location [format "at %.1f, %.1f um" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        }
        puts [format "sram clock paths: %s leaf %s %s, %d port registers, %+.1f to %+.1f ps" $clock $leaf $location \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
puts "sram clock paths: done"
