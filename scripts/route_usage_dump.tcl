# Global-route usage dump
# Run in the layout tool by scripts/route_hotspot.py, with USAGE_DB (a global-routed database) and
# USAGE_DIR (the folder for the dump).

set db_file $::env(USAGE_DB)
set out_dir $::env(USAGE_DIR)
if {![file readable $db_file]} { error "usage dump: cannot read $db_file" }
file mkdir $out_dir
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Write the gcell grid with each layer's capacity and usage
# The grid's usage holds the routes, the blocked tracks and the derating together, so an edge is at its
# derated capacity when usage equals capacity.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} { error "usage dump: $db_file holds no gcell grid (not globally routed)" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
for {set level 2} {$level <= 7} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set file [open $out_dir/grid.txt w]
puts $file "dbu $dbu"
puts $file "x $grid_x"
puts $file "y $grid_y"
foreach layer $layers {
    puts $file "layer [$layer getName] [$layer getDirection]"
    set nx [llength $grid_x]
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set row {}
        for {set x 0} {$x < $nx} {incr x} {
            lappend row [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]
        }
        puts $file "$y $row"
    }
}
close $file
puts "usage dump: grid of [llength $grid_x] x [llength $grid_y] gcells on [llength $layers] layers"

# Write the route guides and the pins of every signal and clock net
set guides [open $out_dir/guides.txt w]
set pins [open $out_dir/pins.txt w]
set guide_count 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guides "$name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr guide_count
    }
    set line [list N $name $type]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend line [$inst getName] [[$iterm getMTerm] getName] $direction
    }
    foreach bterm [$net getBTerms] {
        lappend line PORT [$bterm getName] [string tolower [$bterm getIoType]]
    }
    puts $pins $line
}
close $guides
puts "usage dump: $guide_count guides"

# Write every instance with its master, kind and place
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : ([$master isSequential] ? "register" : "cell")}]
    puts $pins [list I [$inst getName] [$master getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $pins

# Write the supply shapes and the macro obstructions on the routing layers
set file [open $out_dir/shapes.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            puts $file "strap [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set rect [$obstruction getBox]
        $transform apply $rect
        puts $file "obstruction [$inst getName] [[$obstruction getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
}
close $file
puts "usage dump: written to $out_dir"
