# Rows and cells by region and unit
# Run from the project root: REGIONS_DEF=build/d0/place/vct.def openroad -exit -no_splash scripts/region_units.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(REGIONS_DEF)
puts "regions: read $::env(REGIONS_DEF)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Find the band edges from the macros
set read_bottom inf
set read_top -inf
set write_bottom inf
set read_columns {}
set write_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_read_band* $name]} {
        set read_bottom [expr {min($read_bottom, [um [$box yMin]])}]
        set read_top [expr {max($read_top, [um [$box yMax]])}]
        lappend read_columns [list [um [$box xMin]] [um [$box xMax]]]
    } else {
        set write_bottom [expr {min($write_bottom, [um [$box yMin]])}]
        lappend write_columns [list [um [$box xMin]] [um [$box xMax]]]
    }
}
set read_columns [lsort -real -index 0 -unique $read_columns]
set write_columns [lsort -real -index 0 -unique $write_columns]
puts [format "regions: read band %.2f to %.2f um, write band from %.2f um" $read_bottom $read_top $write_bottom]

# Name the region of a point: south, a strip of the read tier or a part of the write band
proc strip_of {x columns} {
    set index 0
    foreach column $columns {
        if {$x < [lindex $column 0]} { return $index }
        incr index
    }
    return $index
}
proc region_of {x y} {
    global read_bottom write_bottom read_columns write_columns
    if {$y < $read_bottom} { return south }
    if {$y < $write_bottom - 1.68} { return "read tier strip [strip_of $x $read_columns]" }
    return "write band gap [strip_of $x $write_columns]"
}

# Sum the rows by region
set row_area {}
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
    dict incr row_width "$region [format %.3f [um [$box dx]]]"
    dict set row_area $region [expr {[expr {[dict exists $row_area $region] ? [dict get $row_area $region] : 0.0}] + [um [$box dx]] * [um [$box dy]]}]
}

# Group the standard cells by unit and region
proc unit_of {name master} {
    set name [string map {\\ {}} $name]
    if {[string match TAP_* $name] || [string match PHY_* $name]} { return taps }
    if {[regexp {^spare_\d+_} $name]} { return spares }
    if {[regexp {^u_evaluation/(lane)} $name]} { return u_evaluation/lane }
    if {[regexp {^u_evaluation/(u_[a-z_]+)} $name -> sub]} { return u_evaluation/$sub }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    return ""
}
# Give a cell without a hierarchical name the unit of the first named cell that it feeds
# Synthesis flattens the logic, so only registers and kept cells carry their unit in the name.
set unit_cache {}
proc named_unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_* $name] || [string match spare_* $name] || [string match TAP_* $name] || [string match PHY_* $name]} {
        return [unit_of $name [$inst getMaster]]
    }
    return ""
}
proc traced_unit {inst} {
    global unit_cache
    set chain {}
    set unit ""
    for {set step 0} {$step < 64} {incr step} {
        set key [$inst getName]
        if {[dict exists $unit_cache $key]} { set unit [dict get $unit_cache $key]; break }
        set unit [named_unit $inst]
        if {$unit ne ""} break
        lappend chain $key
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set unit "ports"; break }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set candidate [named_unit [$load getInst]]
                if {$candidate ne "" && $candidate ni {taps spares}} { set unit $candidate; break }
                if {$next eq ""} { set next [$load getInst] }
            }
            if {$unit ne ""} break
        }
        if {$unit ne "" || $next eq ""} break
        set inst $next
    }
    if {$unit eq ""} { set unit "unattributed" }
    foreach key $chain { dict set unit_cache $key $unit }
    return $unit
}

set cells {}
set total {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set unit [traced_unit $inst]
    set key [list $region $unit]
    dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0.0) + $area}]
    dict set total $unit [expr {([dict exists $total $unit] ? [dict get $total $unit] : 0.0) + $area}]
}

# Print each region: its rows, its cells by unit and its density
foreach region [lsort [dict keys $row_area]] {
    set rows [dict get $row_area $region]
    set sum 0.0
    set lines {}
    dict for {key area} $cells {
        lassign $key cell_region unit
        if {$cell_region ne $region} continue
        set sum [expr {$sum + $area}]
        lappend lines [list $unit $area]
    }
    puts [format "regions: %-22s rows %8.1f um2, cells %8.1f um2, density %5.1f %%" $region $rows $sum [expr {100 * $sum / $rows}]]
    foreach line [lsort -real -decreasing -index 1 $lines] {
        lassign $line unit area
        puts [format "regions:     %-28s %8.1f um2 %5.1f %% of its unit" $unit $area [expr {100 * $area / [dict get $total $unit]}]]
    }
}
dict for {key count} $row_width {
    puts "regions: rows $key: $count"
}
foreach key [dict keys $cells] {
    if {![dict exists $row_area [lindex $key 0]]} {
        puts [format "regions: cells outside the rows' regions: %s %.1f um2" $key [dict get $cells $key]]
    }
}
puts "regions: done"
