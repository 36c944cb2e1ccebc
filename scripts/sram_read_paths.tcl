# Paths out of the write-band SRAMs
# Run from the project root on a sign-off run's layout and extraction:
#   PATHS_ODB=build/signoff/c0-timing/layout/final.odb PATHS_SPEF=build/signoff/c0-timing/parasitics/SS.spef \
#   PATHS_CORNER=SS openroad -exit -no_splash scripts/sram_read_paths.tcl
# PATHS_DEF may stand in for PATHS_ODB. The multiplexer delay runs from the macro's read data pin to the
# register's D pin.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(PATHS_CORNER)

# Read the corner's views and the routed layout
suppress_message STA 1212
suppress_message STA 1010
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
puts "sram read paths: corner $corner"
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Give the place of a pin in um
proc pin_place {pin} {
    global dbu
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Give the half perimeter of a net's pins in um
proc net_span {pin} {
    global dbu
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return 0.0 }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Give the worst path of a path set, or nothing
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}

# Give the delay from a path's SRAM read data pin to its end, in ps
proc mux_delay {path} {
    set start ""
    set end ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$start eq "" && [string match *rd_out* [get_full_name $pin]]} { set start [get_property $point arrival] }
        set end [get_property $point arrival]
    }
    if {$start eq ""} { return "" }
    return [expr {$end - $start}]
}

# Give the name of a path's SRAM read data pin
proc read_pin {path} {
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match *rd_out* $name]} { return $name }
    }
    return ""
}

# List a path's stages from the read data pin on
proc path_stages {path} {
    set seen 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {!$seen && ![string match *rd_out* $name]} continue
        set seen 1
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        lassign [pin_place $pin] x y
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1}]
            puts [format "sram read paths:   %-34s %-22s %+7.1f ps  at %6.1f, %6.1f um  fanout %2d  span %6.1f um%s" \
                $name [[$inst getMaster] getName] [expr {$previous eq "" ? 0 : $arrival - $previous}] $x $y $loads \
                [net_span $pin] [expr {[$inst isDoNotTouch] ? "  dont_touch" : ""}]]
        } else {
            puts [format "sram read paths:   %-34s %-22s %+7.1f ps  at %6.1f, %6.1f um" \
                $name [[$inst getMaster] getName] [expr {$previous eq "" ? 0 : $arrival - $previous}] $x $y]
        }
        set previous $arrival
    }
}

# Report the worst path out of any SRAM
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set read_data [get_pins -of_objects $macros -filter "name =~ rd_out*"]
set path [worst_path -through $read_data]
if {$path eq ""} { error "sram read paths: no path leaves an SRAM" }
puts [format "sram read paths: worst out of any SRAM %+.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Compare the write-band banks into the read register and the drain register
set read_register [get_pins -of_objects [get_cells {u_write_band/read_register*}] -filter "name == D"]
set drain_register [get_pins -of_objects [get_cells {u_write_band/drain_register*}] -filter "name == D"]
puts "sram read paths: bank, macro pin place, then into the read register and into the drain register: slack, multiplexer delay (ps)"
set banks [get_cells u_write_band/*u_macro]
set worst {}
foreach bank $banks {
    set name [get_full_name $bank]
    set bank_data [get_pins -of_objects $bank -filter "name =~ rd_out*"]
    lassign [pin_place [lindex $bank_data 0]] x y
    set figures {}
    foreach {label ends} [list read $read_register drain $drain_register] {
        set path [worst_path -through $bank_data -to $ends]
        if {$path eq ""} {
            lappend figures none none
            continue
        }
        set slack [get_property $path slack]
        lappend figures [format %+.1f $slack] [format %.1f [mux_delay $path]]
        if {![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0]} {
            dict set worst $label [list $slack [read_pin $path] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts [format "sram read paths: %-40s at %6.1f, %6.1f um  read %7s %6s  drain %7s %6s" $name $x $y {*}$figures]
}

# Show the worst path of each register in full, with the place of each stage
# A path found before the later searches is gone, so each is found again from its pins.
foreach label {read drain} {
    lassign [dict get $worst $label] slack start end
    set path [worst_path -through [get_pins $start] -to [get_pins $end]]
    if {$path eq ""} { error "sram read paths: the path from $start to $end is not found again" }
    puts [format "sram read paths: worst into the %s register %+.1f ps, %s to %s, multiplexer %.1f ps" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [mux_delay $path]]
    path_stages $path
    report_checks -path_delay max -through [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}

# Count the ends out of the write band under a slack
foreach {label ends} [list read $read_register drain $drain_register] {
    set counts {}
    foreach limit {50 75 100} {
        set paths [find_timing_paths -path_delay max -through [get_pins -of_objects $banks -filter "name =~ rd_out*"] \
            -to $ends -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
        lappend counts [llength $paths]
    }
    puts "sram read paths: $label register ends under 50, 75 and 100 ps: [join $counts {, }] of [llength $ends]"
}
puts "sram read paths: done"
