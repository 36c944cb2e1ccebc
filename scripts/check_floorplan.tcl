# Floorplan and scan check
# Run from the project root: CHECK_DEF=build/vct/place/vct.def [FLOORPLAN_PROFILE=a0|d0] openroad -exit -no_splash scripts/check_floorplan.tcl

# Choose the values: A0's, which B0 and C0 share, or the compact outline of D0
set profile [expr {[info exists ::env(FLOORPLAN_PROFILE)] ? $::env(FLOORPLAN_PROFILE) : "a0"}]
if {$profile ni {a0 d0}} {
    puts "check: FAIL  floorplan profile '$profile' unknown (a0 or d0)"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc check {condition text} {
    global failures
    if {$condition} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc plain {name} {
    string map {\\ {}} $name
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
check [expr {abs($ratio - 1.6) < 0.005}] [format "die %.3f x %.3f um, height over width %.4f (1.6)" $die_width $die_height $ratio]
if {$profile eq "d0"} {
    set die_area [expr {$die_width * $die_height}]
    check [expr {$die_area <= 41200.0}] [format "die area %.1f um2 (at most 41,200)" $die_area]
}

# Utilization: cells, spares, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / $core_area}]
if {$profile eq "d0"} {
    check [expr {$utilization >= 0.67 && $utilization <= 0.74}] \
        [format "utilization %.1f %% (70 %% at the spares stage, 67 to 74 %% once placed)" [expr {100 * $utilization}]]
} else {
    check [expr {$utilization >= 0.59 && $utilization <= 0.65}] [format "utilization %.1f %% (62 %% from synthesis, 59 to 65 %% once placed)" [expr {100 * $utilization}]]
}

# Macros: count, bands, orientation, grid
set write_band {}
set read_band {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set entry [list $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[regexp {^u_write_band/bank\[\d+\]\.u_sram/u_macro$} $name]} {
        lappend write_band $entry
    } elseif {[regexp {^u_read_band/bank\[\d+\]\.u_sram/u_macro$} $name]} {
        lappend read_band $entry
    }
}
check [expr {[llength $write_band] == 18 && [llength $read_band] == 4 && [llength $macros] == 22}] \
    "macros: [llength $write_band] in the write band, [llength $read_band] in the read band, [llength $macros] in all"

set off_grid 0
foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$y % round(0.048 * $dbu) != 0} { incr off_grid }
}
check [expr {$off_grid == 0}] "macros on the manufacturing grid with pins on M4 tracks ($off_grid off)"

# Sort a band into columns by x, each column by y
proc columns {band} {
    set found {}
    foreach entry [lsort -real -index 2 $band] {
        set x [format %.3f [lindex $entry 2]]
        dict lappend found $x $entry
    }
    return [dict values $found]
}
set write_columns [columns $write_band]
set read_columns [columns $read_band]
set read_top [tcl::mathfunc::max {*}[lmap entry $read_band { lindex $entry 5 }]]
set read_bottom [tcl::mathfunc::min {*}[lmap entry $read_band { lindex $entry 3 }]]
set write_bottom [tcl::mathfunc::min {*}[lmap entry $write_band { lindex $entry 3 }]]
check [expr {[llength $write_columns] == 6 && [lsort -unique [lmap column $write_columns { llength $column }]] eq 3}] \
    "write band: six columns of three macros"
check [expr {$write_bottom >= $read_top && $write_bottom > [um [$core yMin]] + 0.45 * [um [$core dy]]}] \
    [format "write band north of the read band (%.2f over %.2f um)" $write_bottom $read_top]

# Orientation: the west macro of each pair mirrored, both facing the pair's channel
proc pair_check {columns label widths} {
    set index 0
    foreach {west east} $columns width $widths {
        set west_orient [lsort -unique [lmap entry $west { lindex $entry 1 }]]
        set east_orient [lsort -unique [lmap entry $east { lindex $entry 1 }]]
        set channel [expr {[lindex $east 0 2] - [lindex $west 0 4]}]
        check [expr {$west_orient eq "MY" && $east_orient eq "R0"}] "$label pair $index: west $west_orient, east $east_orient (MY, R0)"
        check [expr {abs($channel - $width) < 0.1}] [format "%s pair %d: channel %.3f um (%.1f)" $label $index $channel $width]
        incr index
    }
}
pair_check $write_columns "write band" [expr {$profile eq "d0" ? {18.0 21.6 18.0} : {18.0 22.0 18.0}}]
pair_check $read_columns "read band" {18.0 18.0}

# Pairs stand back to back with halos only
set gaps {}
foreach {west east} [lrange $write_columns 1 end-1] {
    lappend gaps [expr {[lindex $east 0 2] - [lindex $west 0 4]}]
}
check [expr {[tcl::mathfunc::max {*}$gaps] < 0.1}] "write band pairs back to back (gaps [lmap gap $gaps { format %.3f $gap }] um)"

# Rows: every channel keeps rows of at least 14 um, and no shorter row remains anywhere
set short_rows 0
set channel_rows [lrepeat 5 0]
set channel_spans {}
foreach {west east} $write_columns {
    lappend channel_spans [list [lindex $west 0 4] [lindex $east 0 2] $write_bottom]
}
foreach {west east} $read_columns {
    lappend channel_spans [list [lindex $west 0 4] [lindex $east 0 2] [lindex $west 0 3]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y [um [$box yMin]]
    if {$x1 - $x0 < 14.0} { incr short_rows }
    set index 0
    foreach span $channel_spans {
        lassign $span left right bottom
        if {$x0 >= $left && $x1 <= $right && $y > $bottom} { lset channel_rows $index [expr {[lindex $channel_rows $index] + 1}] }
        incr index
    }
}
check [expr {$short_rows == 0}] "rows under 14 um: $short_rows"
check [expr {[tcl::mathfunc::min {*}$channel_rows] > 100}] "rows in each channel: $channel_rows"

# Keep-outs: no cell inside a macro halo
set halo_x 1.998
set halo_y 1.08
set intruders 0
set keep_outs [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] - $halo_x + 0.001}] [expr {[um [$box yMin]] - $halo_y + 0.001}] \
        [expr {[um [$box xMax]] + $halo_x - 0.001}] [expr {[um [$box yMax]] + $halo_y - 0.001}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cx [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
    set cy [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { incr intruders; break }
    }
}
check [expr {$intruders == 0}] "cells inside macro halos: $intruders"

# Pins: sides by interface, and layers
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
proc edge_of {x0 y0 x1 y1} {
    global die_width die_height
    if {$x0 < 0.1} { return left }
    if {$x1 > $die_width - 0.1} { return right }
    if {$y0 < 0.1} { return bottom }
    if {$y1 > $die_height - 0.1} { return top }
    return inside
}
set west_channel [list [lindex $write_columns 0 0 4] [lindex $write_columns 1 0 2]]
set east_channel [list [lindex $write_columns 4 0 4] [lindex $write_columns 5 0 2]]
set middle [expr {$die_height / 2}]
set rules [list \
    {candidate_*} left [list 10 120] \
    {track_read_*} top $west_channel \
    {track_write_*} top $east_channel \
    {vector_*} right [list [expr {$middle - 15}] [expr {$middle + 15}]] \
    {clk} left [list [expr {$middle - 5}] [expr {$middle + 5}]] \
    {rst_n} left [list [expr {$middle - 5}] [expr {$middle + 5}]] \
    {apb_*} bottom {} {pclk} bottom {} {presetn} bottom {} \
    {scan_*} bottom {} {test_mode} bottom {}]

# Take D0's windows from its own tiers, since mid-height lies behind the write band's lowest tier there
# Clock and reset enter just below that tier, the vectors level with the read band, and the candidates
# from the south up to the clock window.
if {$profile eq "d0"} {
    set clock_window [list [expr {$write_bottom - 5}] $write_bottom]
    set candidate_window [list 10 [expr {$write_bottom - 5}]]
    set vector_window [list $read_bottom $read_top]
    set rules [list \
        {candidate_*} left $candidate_window \
        {track_read_*} top $west_channel \
        {track_write_*} top $east_channel \
        {vector_*} right $vector_window \
        {clk} left $clock_window \
        {rst_n} left $clock_window \
        {apb_*} bottom {} {pclk} bottom {} {presetn} bottom {} \
        {scan_*} bottom {} {test_mode} bottom {}]
}
set misplaced {}
set high_pins 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { incr high_pins }
    foreach {pattern side range} $rules {
        if {![string match $pattern $name]} continue
        incr counted
        set edge [edge_of $x0 $y0 $x1 $y1]
        set along [expr {$side in {left right} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        if {$edge ne $side || ([llength $range] && ($along < [lindex $range 0] || $along > [lindex $range 1]))} {
            lappend misplaced $name
        }
        break
    }
}
check [expr {$counted == [llength [$block getBTerms]] - 2}] "pins with a side rule: $counted"
if {$profile eq "d0"} {
    check [expr {[llength $misplaced] == 0}] [format "pins off their edge or span: %s (clk and rst_n at y %.2f to %.2f, vector_* %.2f to %.2f, candidate_* %.2f to %.2f um)" \
        [string trim "[llength $misplaced] [lrange $misplaced 0 4]"] {*}$clock_window {*}$vector_window {*}$candidate_window]
} else {
    check [expr {[llength $misplaced] == 0}] "pins off their edge or span: [llength $misplaced] [lrange $misplaced 0 4]"
}
check [expr {$high_pins == 0}] "signal pins above M7: $high_pins"

# Pin spacing: D0 keeps A0's closest spacing of two tracks (0.096 um) along every edge
if {$profile eq "d0"} {
    set along_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_box $bterm] layer x0 y0 x1 y1
        set edge [edge_of $x0 $y0 $x1 $y1]
        dict lappend along_edge $edge [list [expr {$edge in {left right} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}] [$bterm getName]]
    }
    set closest inf
    set close_pairs {}
    dict for {edge pins} $along_edge {
        set pins [lsort -real -index 0 $pins]
        foreach first [lrange $pins 0 end-1] second [lrange $pins 1 end] {
            set gap [expr {[lindex $second 0] - [lindex $first 0]}]
            set closest [expr {min($closest, $gap)}]
            if {$gap < 0.0955} { lappend close_pairs "[lindex $first 1]/[lindex $second 1]" }
        }
    }
    check [expr {[llength $close_pairs] == 0}] [format "pins closer than 0.096 um along an edge: %s, closest %.3f um" \
        [string trim "[llength $close_pairs] [lrange $close_pairs 0 2]"] $closest]
}

# Power grid: M1, M2, M5, M6 and M7 only, with M7 block pins
set grid_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { dict set grid_layers [$layer getName] 1 }
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
check [expr {"M8" ni $grid_layers && "M9" ni $grid_layers && "M7" in $grid_layers && "M5" in $grid_layers}] "grid layers: $grid_layers"
set supply_pin_layers {}
foreach name {VDD VSS} {
    lassign [pin_box [$block findBTerm $name]] layer
    lappend supply_pin_layers $layer
}
check [expr {$supply_pin_layers eq {M7 M7}}] "supply pins on $supply_pin_layers"

# Follow a net through buffers and inverters to the pins that it feeds
proc loads_through {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match spare_* [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
    }
    return $found
}

# Find the port behind a clock pin
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Scan flip-flops and their domains
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    dict set domain_of [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
}

# Trace each chain from scan_in to scan_out
set chained {}
set chain_problems 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ended 0
    while {1} {
        set next {}
        foreach load [loads_through $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
                continue
            }
            if {[[$load getMTerm] getName] eq "SI"} { lappend next [$load getInst] }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} break
        dict set chained [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap inst $members { dict get $domain_of [$inst getName] }]]
    set expected [expr {$chain == 0 ? "pclk" : "clk"}]
    set ok [expr {$ended && $domains eq $expected}]
    if {!$ok} { incr chain_problems }
    puts [format "check: chain %2d: %5d flip-flops, domain %s, %s" $chain [llength $members] $domains \
        [expr {$ended ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}]]
    if {[llength $members]} { lappend chain_tails [lindex $members end] }
}
check [expr {$chain_problems == 0}] "16 chains from scan_in to scan_out, chain 0 on pclk and 1 to 15 on clk"
check [expr {[dict size $chained] == [dict size $domain_of]}] "flip-flops on chains: [dict size $chained] of [dict size $domain_of]"

# No chain ends on a synchronizer first stage
# A first stage takes the other clock within four levels of logic, or a reset port through one inverter
# at most; resets that pass the test bypass of a reset synchronizer lie deeper and do not count.
proc driver_sources {net levels {level 0}} {
    global domain_of
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName] $level]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $domain_of [$inst getName]]} { return [list [list flop [$inst getName] $level]] }
        if {$level == $levels} { return {} }
        set sources {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend sources {*}[driver_sources [$input getNet] $levels [expr {$level + 1}]]
            }
        }
        return $sources
    }
    return {}
}
set bad_tails {}
foreach tail $chain_tails {
    set domain [dict get $domain_of [$tail getName]]
    foreach source [driver_sources [[$tail findITerm D] getNet] 4] {
        lassign $source kind what level
        if {$kind eq "flop" && [dict get $domain_of $what] ne $domain} { lappend bad_tails [plain [$tail getName]] }
        if {$kind eq "port" && $what in {rst_n presetn} && $level <= 1} { lappend bad_tails [plain [$tail getName]] }
    }
}
check [expr {[llength $bad_tails] == 0}] "chains ending on a synchronizer first stage: [llength [lsort -unique $bad_tails]] [lsort -unique $bad_tails]"

# Scan enable reaches every shift pin through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [loads_through $enable_net]
set shift_pins 0
foreach load $enable_loads {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE"} { incr shift_pins }
}
set direct [llength [$enable_net getITerms]]
check [expr {$shift_pins >= [dict size $domain_of] && $direct <= 4}] "scan_en reaches $shift_pins SE pins, $direct loads on the port net"

# Spares: count, reach and the dedicated clusters
set cluster_cells {}
set spare_cells {}
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set centre [list [expr {[um [$box xMin]] + [um [$box getDX]] / 2}] [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend cluster_cells $cluster $centre
        lappend spare_cells [list {*}$centre $area]
    } else {
        lappend logic [list [$inst getName] {*}$centre]
        set cell_area [expr {$cell_area + $area}]
    }
}
set spare_area [tcl::mathop::+ {*}[lmap cell $spare_cells { lindex $cell 2 }]]
set clusters [dict size $cluster_cells]
check [expr {$spare_area >= 0.015 * $cell_area}] [format "spares: %d clusters, %.1f um2, %.2f %% of %.0f um2 of cells (1.5 %%)" \
    $clusters $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

# Bin the cluster centres, then find the nearest cluster of every logic cell
set bin 20.0
set bins {}
dict for {cluster centres} $cluster_cells {
    set cx [expr {[tcl::mathop::+ {*}[lmap c $centres { lindex $c 0 }]] / [llength $centres]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap c $centres { lindex $c 1 }]] / [llength $centres]}]
    dict lappend bins "[expr {int($cx / $bin)}],[expr {int($cy / $bin)}]" [list $cx $cy]
}
set farthest 0.0
set far_cells 0
foreach cell $logic {
    lassign $cell name x y
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    set best 1e9
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $bins $key]} continue
            foreach point [dict get $bins $key] {
                lassign $point px py
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance < $best} { set best $distance }
            }
        }
    }
    if {$best > 20.0} { incr far_cells }
    if {$best < 1e9 && $best > $farthest} { set farthest $best }
    if {$best >= 1e9} { set farthest 1e9 }
}
check [expr {$far_cells == 0}] [format "logic cells over 20 um from a cluster: %d, farthest %.1f um" $far_cells $farthest]

# Dedicated clusters lie within 10 um of their targets
proc nearest_cluster {x y} {
    global cluster_cells
    set best 1e9
    dict for {cluster centres} $cluster_cells {
        foreach point $centres {
            set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
    }
    return $best
}
proc centre_of {prefix} {
    global logic
    set xs {}
    set ys {}
    foreach cell $logic {
        if {[string match $prefix* [plain [lindex $cell 0]]]} {
            lappend xs [lindex $cell 1]
            lappend ys [lindex $cell 2]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach {label target} [list "P2 select register" [centre_of u_write_band/p3_replace] \
        "track update" [centre_of u_evaluation/u_track_update/] \
        "status register" [centre_of u_status_registers/] \
        "APB registers" [centre_of u_apb_registers/]] {
    if {![llength $target]} {
        check 0 "dedicated cluster at the $label: target not found"
        continue
    }
    set distance [nearest_cluster {*}$target]
    check [expr {$distance <= 10.0}] [format "dedicated cluster at the %s: %.1f um" $label $distance]
}

# Density by region: lanes in the south, the rest of the free core
set south_limit [expr {[lindex $read_band 0 3]}]
set south_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[um [lindex [$inst getLocation] 1]] < $south_limit} {
        set south_area [expr {$south_area + $area}]
    } else {
        set north_area [expr {$north_area + $area}]
    }
}
set south_rows 0.0
set north_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    if {[um [$box yMin]] < $south_limit} {
        set south_rows [expr {$south_rows + $area}]
    } else {
        set north_rows [expr {$north_rows + $area}]
    }
}
set south_density [expr {$south_area / $south_rows}]
set north_density [expr {$north_area / $north_rows}]
if {$profile eq "d0"} {
    check [expr {$south_density < 0.75 && $north_density < 0.8}] \
        [format "row density: south of the read band %.1f %% (under 75 %%), north %.1f %% (under 80 %%)" \
        [expr {100 * $south_density}] [expr {100 * $north_density}]]
} else {
    check [expr {$south_density < 0.8 && $north_density < 0.8}] [format "row density: south of the read band %.1f %%, north %.1f %% (under 80 %%)" \
        [expr {100 * $south_density}] [expr {100 * $north_density}]]
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
