# Spare cell area and reach
# Run from the project root: CHECK_DEF=build/vct/place/vct.def openroad -exit -no_splash scripts/spare_check.tcl

set area_share 1.5
set reach 20.0

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "spare check: FAIL  no DEF (set CHECK_DEF to a placed or final DEF)"
    exit 1
}
set def $::env(CHECK_DEF)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def
puts "spare check: read $def"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort the standard cells into spares and logic
# The spare flow names every cell of cluster N spare_N_..., its tie cell included. Taps, fill and
# decap hold no logic and count as neither.
set clusters {}
set spare_points {}
set logic_points {}
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![$inst isPlaced]} {
        puts "spare check: FAIL  [$inst getName] is not placed"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        set kind [expr {[string match SDFH* [$master getName]] ? "flops" : "gates"}]
        dict update clusters $cluster members { dict incr members $kind }
        lappend spare_points [list $x $y $cluster]
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend logic_points [list $x $y [$inst getName]]
        set logic_area [expr {$logic_area + $area}]
    }
}
if {![llength $spare_points] || ![llength $logic_points]} {
    puts "spare check: FAIL  [llength $spare_points] spare and [llength $logic_points] logic cells found"
    exit 1
}
set failures 0

# Check that every cluster holds scan flip-flops and gates
set incomplete {}
dict for {cluster members} $clusters {
    if {![dict exists $members flops] || ![dict exists $members gates]} { lappend incomplete spare_$cluster }
}
puts [format "spare check: %d clusters of %d cells" [dict size $clusters] [llength $spare_points]]
if {[llength $incomplete]} {
    puts "spare check: FAIL  [llength $incomplete] clusters lack flip-flops or gates: [lrange $incomplete 0 9]"
    incr failures
}

# Judge the area share against all standard cells, spares included
set cell_area [expr {$logic_area + $spare_area}]
set share [expr {100.0 * $spare_area / $cell_area}]
set verdict [expr {$share >= $area_share ? "pass" : "FAIL"}]
puts [format "spare check: %s  spares %.1f um2, %.2f %% of %.1f um2 of cells (at least %.1f %%)" \
    $verdict $spare_area $share $cell_area $area_share]
if {$verdict ne "pass"} { incr failures }

# Bin the spare cells on the reach, so that the nearest one lies in the 3 x 3 bins around a cell
set bins {}
foreach point $spare_points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]" [list $x $y]
}

# Measure each logic cell's distance to the nearest spare cell, centre to centre
set farthest -1.0
set farthest_cell ""
set far_cells 0
foreach point $logic_points {
    lassign $point x y name
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set best_square [expr {$reach * $reach * 4}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach spare [dict get $bins $key] {
                lassign $spare sx sy
                set square [expr {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y)}]
                if {$square < $best_square} { set best_square $square }
            }
        }
    }
    # Beyond the 3 x 3 bins the distance is only known to exceed the reach
    set distance [expr {sqrt($best_square)}]
    if {$distance > $reach} { incr far_cells }
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell [format "%s at (%.2f, %.2f)" [string map {\\ {}} $name] $x $y]
    }
}
set verdict [expr {$far_cells == 0 ? "pass" : "FAIL"}]
set shown [expr {$farthest > $reach ? [format "over %.1f" $reach] : [format "%.2f" $farthest]}]
puts [format "spare check: %s  %d of %d logic cells farther than %.0f um from a spare cell, farthest %s um (%s)" \
    $verdict $far_cells [llength $logic_points] $reach $shown $farthest_cell]
if {$verdict ne "pass"} { incr failures }

if {$failures} {
    puts "spare check: $failures failed"
    exit 1
}
puts "spare check: all passed"
