# Port-register leaves of the clock tree

# The Floorplan section of the Tracker specification holds every register on a port path of clk within
# 30 ps of the mean clock arrival of clk's registers. Arrivals are taken late, at SS, on the extracted
# wires, against the mean of every register of clk (the SRAMs aside). The tree builder balances leaves
# by its own estimate. On C0's routed layout one buffer drove eleven leaves over 55 um, and three of
# them, 40 um away at the track read ports, clocked fill registers about 32 ps after that mean.
#
# Where a leaf buffer clocks a port register of clk more than port_leaf_late ps after the mean, and
# lies more than port_leaf_reach um from the buffer that drives it, it is split off: each such group of
# leaves under one parent gets a buffer of the parent's cell of its own, placed at the group's centre
# and driven from the parent's input net. The leaves then see a short net from a lightly loaded
# buffer, and the parent loses its longest wires. The stepping's ECO script sets both figures, and
# sources this file on the extracted wires, ahead of its repairs, which legalize the new buffers.

# Give the instance that drives a net, or nothing for a port
proc port_leaves_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Tell whether an instance is a clock buffer of the tree
proc port_leaves_is_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# Give the mean late clock arrival of the registers of clk, the SRAMs aside, in ps
proc port_leaves_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Give the clock pins of the registers of clk on port paths
# A register is on a port path where an input port other than a clock reaches one of its pins, or
# where it reaches an output port.
proc port_leaves_registers {} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} continue
        dict set clock_pins [get_full_name [get_property $pin instance]] $pin
    }
    # The scan enable and test mode are held at 0 by case analysis in func, as the modes' constraints
    # hold them, so that neither they nor the reset's test bypass make port paths.
    set test_ports [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_ports
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set found [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
        # The walk also ends at the clock pins behind a clock gate, which carry no port data.
        if {[get_property $pin name] eq "CLK"} continue
        set name [get_full_name $inst]
        if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
    }
    unset_case_analysis $test_ports
    return [dict values $found]
}

# Report the latest and earliest port registers against the mean
proc report_port_offsets {stage} {
    set mean [port_leaves_mean]
    set late ""
    set early ""
    foreach pin [port_leaves_registers] {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$late eq "" || $offset > [lindex $late 1]} { set late [list [get_full_name $pin] $offset] }
        if {$early eq "" || $offset < [lindex $early 1]} { set early [list [get_full_name $pin] $offset] }
    }
    puts [format "%s: port registers of clk from %+.1f ps (%s) to %+.1f ps (%s) of the register mean %.1f ps" \
        $stage [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0] $mean]
}

# Find the port registers of each leaf buffer, with their offsets
set mean [port_leaves_mean]
set leaf_offsets [dict create]
foreach pin [port_leaves_registers] {
    set leaf [port_leaves_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {![port_leaves_is_buffer $leaf]} continue
    dict lappend leaf_offsets [$leaf getName] [expr {[get_property $pin arrival_max_rise] - $mean}]
}
set late_leaves {}
dict for {name offsets} $leaf_offsets {
    if {[tcl::mathfunc::max {*}$offsets] > $port_leaf_late} { lappend late_leaves $name }
}
puts [format "port leaves: register mean %.1f ps, %d leaves clock port registers later than %.1f ps after it" \
    $mean [llength $late_leaves] $port_leaf_late]

# Group the late leaves far from their parents
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups [dict create]
foreach name $late_leaves {
    set leaf [$block findInst $name]
    set parent [port_leaves_driver [[$leaf findITerm A] getNet]]
    if {![port_leaves_is_buffer $parent]} {
        puts "port leaves: $name is driven by no buffer of the tree, left"
        continue
    }
    lassign [$leaf getLocation] lx ly
    lassign [$parent getLocation] px py
    set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
    if {$distance <= $port_leaf_reach} {
        puts [format "port leaves: %s lies %.1f um from %s, left" $name $distance [$parent getName]]
        continue
    }
    dict lappend groups [$parent getName] $name
}

# Give each group a buffer of its own
set split 0
dict for {parent_name names} $groups {
    set parent [$block findInst $parent_name]
    set sx 0
    set sy 0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set buffer [odb::dbInst_create $block [$parent getMaster] port_leaf_split_$split]
    $buffer setLocation [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block port_leaf_split_net_$split]
    $net setSigType CLOCK
    set rule [[[$parent findITerm Y] getNet] getNonDefaultRule]
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach name $names {
        set input [[$block findInst $name] findITerm A]
        $input disconnect
        $input connect $net
    }
    puts "port leaves: [$buffer getName] takes [join $names {, }] from $parent_name"
    incr split
}
if {$split} { global_connect }
puts "port leaves: $split buffers added"
report_port_offsets "port leaves: split"
