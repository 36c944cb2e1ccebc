# Spare clusters

source flow/setup.tcl
read_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cluster contents: two scan flip-flops, twelve gates and the tie cell that holds their inputs low
set cluster_cells {
    SDFHx1 2 XNOR2x1 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 INVx1 2 TIELOx1 1
}
set cluster_area 0.0
dict for {cell count} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count the clusters that the cell area asks for
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set needed [expr {int(ceil(0.015 * $cell_area / $cluster_area))}]
puts [format "spares: cluster %.3f um2, cells %.0f um2, at least %d clusters" $cluster_area $cell_area $needed]

# Find the nearest point in a row, within reach
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc nearest_row_point {x y reach} {
    global row_boxes
    set best {}
    set best_distance $reach
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 8000)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $y0]
        }
    }
    return $best
}

# Find the centre of the instances whose names begin with a prefix
proc centre_of {prefix} {
    global block
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {![string match $prefix* [string map {\\ {}} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "spares: no instance under $prefix" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place the dedicated clusters for the stepping changes
# Two sit at the P2 select register for the collision tie-break, one at the track update, and the freeze flag
# takes one at the core status register and two at the APB registers for its pclk flip-flops.
set reach [expr {8 * $dbu}]
set clusters {}
foreach {target clock} [list \
        [centre_of u_write_band/p3_replace] clk \
        [centre_of u_write_band/p3_replace] clk \
        [centre_of u_evaluation/u_track_update/] clk \
        [centre_of u_status_registers/] clk \
        [centre_of u_apb_registers/] pclk \
        [centre_of u_apb_registers/] pclk] {
    lassign $target x y
    set point [nearest_row_point $x [expr {$y + [llength $clusters] % 2 * 2 * $dbu}] [expr {40 * $dbu}]]
    if {$point eq ""} { error "spares: no row near the dedicated target at $x $y" }
    lappend clusters [list {*}$point $clock dedicated]
}

# Spread the others on a square grid over the free core, finer until the count is reached
set core [$block getCoreArea]
for {set pitch 16.0} {$pitch >= 4.0} {set pitch [expr {$pitch - 1.0}]} {
    set step [expr {round($pitch * $dbu)}]
    set grid {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set point [nearest_row_point $x $y [expr {$step / 2}]]
            if {$point ne ""} { lappend grid [list {*}$point clk grid] }
        }
    }
    if {[llength $grid] >= $needed - [llength $clusters]} break
}
lappend clusters {*}$grid
puts [format "spares: %d clusters, %d on a %.0f um grid" [llength $clusters] [llength $grid] $pitch]

# Build the clusters
# Gates and ties are kept from repair; the flip-flops stay free for the clock tree builder.
set clock_nets [dict create clk [$block findNet clk] pclk [$block findNet pclk]]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set index 0
foreach cluster $clusters {
    lassign $cluster x y clock kind
    set prefix [format "spare_%03d" $index]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    dict for {cell count} $cluster_cells {
        if {$cell eq "TIELOx1"} continue
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] \
                ${prefix}_[string tolower $cell]_$copy]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [dict get $clock_nets $clock]
                } else {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }
    set left $x
    foreach inst $cells {
        [$inst findITerm VDD] connect $power
        [$inst findITerm VSS] connect $ground
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    incr index
}

save_stage spares
puts "spares: saved"
