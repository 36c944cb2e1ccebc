# Utilization by stage
# Run from the project root: [BUILD_DIR=build/vct] [CHECK_DEF=DEF] [UTILIZATION_TARGET=62] [UTILIZATION_TOLERANCE=1]
#   openroad -exit -no_splash scripts/utilization.tcl

set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? double($::env(UTILIZATION_TARGET)) : 62.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? double($::env(UTILIZATION_TOLERANCE)) : 1.0}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vct"}]
set stages {floorplan grid scan_swap global_place scan_stitch spares place clock_tree global_route detail_route eco final}

# Judge the design as sized at RTL freeze, unless CHECK_DEF names another DEF
# That is the spares stage: the netlist with scan, the spares and the taps, before any repair.
set judged $build/spares/vct.def
if {[info exists ::env(CHECK_DEF)]} { set judged $::env(CHECK_DEF) }
if {![file exists $judged]} {
    puts "utilization: FAIL  no DEF to judge at $judged"
    exit 1
}

# List the stage DEFs in flow order, then any other stage folder
set defs {}
foreach stage $stages {
    if {[file exists $build/$stage/vct.def]} { lappend defs $build/$stage/vct.def }
}
foreach def [lsort [glob -nocomplain $build/*/vct.def]] {
    if {$def ni $defs} { lappend defs $def }
}
if {$judged ni $defs} { lappend defs $judged }

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Measure each DEF: cells, spares, taps and macros over the core, without fill and decap
set rows {}
foreach def $defs {
    read_def $def
    puts "utilization: read $def"
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set areas {cells 0.0 spares 0.0 taps 0.0 macros 0.0}
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[regexp {^spare_\d+_} [$inst getName]]} {
            set kind spares
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        incr count
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$count == 0 || $core_area <= 0} {
        puts "utilization: FAIL  $def holds no instances or no core"
        exit 1
    }
    set used [tcl::mathop::+ {*}[dict values $areas]]
    lappend rows [list $def $core_area {*}[dict values $areas] [expr {100.0 * $used / $core_area}]]
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# Print the table
puts [format "%-14s %9s %9s %7s %6s %9s %7s" "stage" "core um2" "cells" "spares" "taps" "macros" "util %"]
foreach row $rows {
    lassign $row def core_area cells spares taps macros utilization
    puts [format "%-14s %9.1f %9.1f %7.1f %6.1f %9.1f %7.2f" [file tail [file dirname $def]] $core_area $cells $spares $taps $macros $utilization]
    if {$def eq $judged} { set figure $utilization }
}

# Judge the one DEF
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
if {$figure < $low || $figure > $high} {
    puts [format "utilization: FAIL  %.2f %% in %s, outside %.0f to %.0f %%" $figure $judged $low $high]
    exit 1
}
puts [format "utilization: pass  %.2f %% in %s (%.0f to %.0f %%)" $figure $judged $low $high]
