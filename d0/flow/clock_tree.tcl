# Clock trees of derivative D0

source flow/setup.tcl
read_stage place
source flow/corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners placed

# Take the SRAM clock gates off the clock net
# The tree builder would balance each gate as a register and clock its macro a gate delay later.
# The gates are hung on the tree afterwards instead, as A0 hung its SRAM buffers.
set gate_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock tree: the clock of [$inst getName] does not come from a clock gate"
    }
    set clock_input [$gate findITerm CLK]
    $gate setDoNotTouch 0
    $clock_input disconnect
    lappend gate_clocks $clock_input $inst
}
puts "clock tree: [expr {[llength $gate_clocks] / 2}] SRAM clock gates taken off the tree"

# Build the trees
# The skew limit is 35 ps, not A0's 25. On C0's placement a limit of 25 ps or less makes the tree builder
# pad every tree of the command to about 5 ps of its own skew, which gave pclk seven levels of single
# buffers and clk one more level. The padded clk tree was later by about 20 ps, and the port paths pay
# early and late derates on all of that latency, at setup and through their hold buffers. At 35 ps the
# trees are built as A0's are, and the limit stays below the 48 ps at which the builder may use useful skew.
#
# SINK_CLUSTER_SIZE and SINK_CLUSTER_DIAMETER (sinks and um, from the make file, held in the stamp) set
# the leaf clusters for D0's own sinks; "default" leaves a setting to the tree builder, as C0 does.
set cluster_options {}
if {$::env(SINK_CLUSTER_SIZE) ne "default"} { lappend cluster_options -sink_clustering_size $::env(SINK_CLUSTER_SIZE) }
if {$::env(SINK_CLUSTER_DIAMETER) ne "default"} { lappend cluster_options -sink_clustering_max_diameter $::env(SINK_CLUSTER_DIAMETER) }
puts "clock tree: leaf clusters [expr {[llength $cluster_options] ? $cluster_options : {as the builder sets them}}]"
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_skew 35 {*}$cluster_options

# Find the driver instance of a net, or nothing for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Tell whether a clock net hangs from the port through buffers alone
proc ungated_from {net port} {
    while {[$net getName] ne $port} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# List the leaf nets of the register tree, below buffers and free of clock gates
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![ungated_from $net clk]} continue
    dict set leaves [$net getName] [list $net [$driver getLocation]]
}
puts "clock tree: [dict size $leaves] ungated leaf nets"

# Hang each SRAM clock gate on a buffer of its own beside the nearest leaf buffer
# The gate's clock pin loads a net like five leaf buffers. Hung straight on the net that feeds the
# leaf buffers, as many as six gates on one net made every leaf below it late, and with them the port
# registers of the track streams. The buffer takes the leaf buffer's cell and place, so the gate is
# clocked about as a leaf register is, and its macro one gate delay later.
set dbu [$block getDefUnits]
set sram_buffers {}
foreach {iterm macro} $gate_clocks {
    set gate [$iterm getInst]
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    dict for {name leaf} $leaves {
        lassign $leaf net location
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best [net_driver $net]
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    lassign [$best getLocation] bx by
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [sta::db_to_sta_pin $iterm] \
        -buffer_name sram_clock -net_name sram_clock -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]]
    dict set sram_buffers [sta::db_to_sta_inst $macro] [sta::sta_to_db_inst $buffer]
    $gate setDoNotTouch 1
    puts [format "clock tree: %s beside %s on %s, %.1f um away" [$gate getName] [$best getName] \
        [$parent getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_skew -scenes ss
report_corners tree

# Give the late clock arrival at a pin against the mean of the registers, in ps
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Move the latest macro clocks one level up the tree
# A macro clocked more than 25 ps after the register mean at SS takes its buffer from the net one
# level up, which clocks it about one buffer delay earlier. The limit shares the margin between the
# write data into the macros and the read data out of them.
set mean [register_mean]
set moved 0
dict for {macro buffer} $sram_buffers {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$offset <= 25 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr moved
    puts [format "clock tree: %s %+.1f ps from the mean, buffer moved to %s" [get_full_name $macro] $offset \
        [$upper getName]]
}
if {$moved} { estimate_parasitics -placement }

# Give each macro clocked before the register mean a second buffer
# A level of the tree is about 35 ps, so a macro moved up can land before the window's lower edge
# of 5 ps, and sign-off reads it up to 5 ps away from this estimate. A buffer of the same cell ahead
# of its own clocks it about 20 ps later.
set mean [register_mean]
set delayed 0
dict for {macro buffer} $sram_buffers {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    if {$offset >= 0} continue
    lassign [$buffer getLocation] bx by
    insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins [sta::db_to_sta_pin [$buffer findITerm A]] \
        -buffer_name sram_clock -net_name sram_clock -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    incr delayed
    puts [format "clock tree: %s %+.1f ps from the mean, a buffer added ahead of its own" [get_full_name $macro] $offset]
}
if {$delayed} {
    detailed_placement
    estimate_parasitics -placement
}
set mean [register_mean]
dict for {macro buffer} $sram_buffers {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    puts [format "clock tree: %s clocked %+.1f ps from the register mean" [get_full_name $macro] $offset]
}

# Order the scan chains by clock leaf
source flow/scan_order.tcl
estimate_parasitics -placement
report_corners scan_order

# Keep the P2 select reserve
# The 150 ps stay in hand for the tie-break change, on top of the normal uncertainty.
set select_register [get_cells {u_write_band/p3_replace*}]
set_clock_uncertainty -setup 170 [get_pins -of_objects $select_register -filter "name == CLK"]

# Give each SRAM's ce_in a branch of its own, with its hold delay on it
# The gate's enable and ce_in are one signal. Hold repair would delay the shared driver for ce_in
# and take the delay off the enable's setup, so ce_in gets a buffer of its own here, kept through
# repair, and more in front of the pin until its hold at FF has 15 ps in hand.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
foreach macro $macros {
    set split [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
        -load_pins [get_pins -of_objects $macro -filter "name == ce_in"] -buffer_name sram_enable -net_name sram_enable]
    [sta::sta_to_db_inst $split] setDoNotTouch 1
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach macro $macros {
        set pin [get_pins -of_objects $macro -filter "name == ce_in"]
        if {[get_property $pin slack_min] < 15} { lappend short $pin }
    }
    if {![llength $short]} break
    foreach pin $short {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name sram_enable -net_name sram_enable
    }
    estimate_parasitics -placement
    puts "clock tree: [llength $short] SRAM enables given more hold delay"
}
detailed_placement
estimate_parasitics -placement

# Repair slew and setup at the slow corner, then hold at both corners
report_limits tree
repair_design
report_limits repaired
report_corners repaired
repair_timing -setup -repair_tns 100
report_corners setup_repaired
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose

# Report the timing behind the tree
estimate_parasitics -placement
report_clock_skew -scenes ss
report_corners clock_tree
report_limits clock_tree
report_design_area
file mkdir $build/clock_tree
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/clock_tree/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/clock_tree/hold_ends.rpt

save_stage clock_tree
puts "clock tree: saved"
