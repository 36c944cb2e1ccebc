# CONFIG.FREEZE_OFF metal-only ECO

source flow/setup.tcl
set start $::env(FREEZE_OFF_START)
read_db $start
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/corners.tcl
file mkdir $build/eco

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the one cell that a pattern names
proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "freeze-off eco: $pattern matches [llength $cells] cells" }
    return [sta::sta_to_db_inst $cells]
}

# Find the net on a pin of that cell
proc pin_net {pattern pin} {
    set net [[[one_cell $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "freeze-off eco: $pattern/$pin is open" }
    return $net
}

# Find the output pin that drives a net, or nothing for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {point} {
    global dbu
    return [format "(%.2f, %.2f)" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

proc centre_of {pattern} {
    set points [lmap cell [get_cells $pattern] { location [sta::sta_to_db_inst $cell] }]
    if {![llength $points]} { error "freeze-off eco: no cell matches $pattern" }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Trace a clock net to its port, noting a clock gate on the way
set clock_ports {}
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[dict exists $clock_ports $name]} { return [dict get $clock_ports $name] }
    set gated 0
    set port ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_ports $name [list $port $gated]
    return [list $port $gated]
}

# Follow a net back through buffers to the net that they repeat
proc buffer_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Tell whether one net is an inverter of the other, buffers aside
proc inverted_pair {a b} {
    foreach {out in} [list $a $b $b $a] {
        set driver [net_driver [buffer_root $out]]
        if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
        set source [buffer_root [[[$driver getInst] findITerm A] getNet]]
        if {$source eq [buffer_root $in]} { return 1 }
    }
    return 0
}

# Find a driver of a net by its cell, for the nets that the ECO takes from existing logic
proc driver_of {net pattern what} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match $pattern [[[$driver getInst] getMaster] getName]]} {
        error "freeze-off eco: $what is not driven by a $pattern cell"
    }
    return [$driver getInst]
}

# Time the start layout
proc timing_figures {} {
    set figures {}
    foreach scene {ss ff} {
        dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return $figures
}

# Read setup at SS and hold at FF into each pin
proc pin_slacks {names} {
    set slacks {}
    foreach name $names {
        set pin [get_pins $name]
        set figures {}
        foreach {delay scene} {max ss min ff} {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
            lappend figures [expr {$path eq "" ? "-" : [sta::time_sta_ui [$path slack]]}]
        }
        dict set slacks $name $figures
    }
    return $slacks
}
proc d_pin {pattern} {
    return [get_full_name [get_pins -of_objects [get_cells $pattern] -filter "name == D"]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/start.spef
read_spef $build/eco/start.spef
report_corners start
set timing_before [timing_figures]
set watched [list [d_pin {u_evaluation/u_track_update/s2_periodic*}] [d_pin {u_apb_registers/request_data[8]*}] \
    [d_pin {u_apb_registers/apb_prdata[8]*}] [d_pin {u_evaluation/u_track_update/u1_alias_hit*}]]
set slacks_before [pin_slacks $watched]

# Note the pins of every net
proc net_pins {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}
set pins_before [net_pins]

# Count the flip-flops of each scan chain
proc chain_lengths {} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set queue [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set count 0
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    incr count
                    set next [[$inst findITerm QN] getNet]
                } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match spare_* [$inst getName]]} {
                    set next [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                if {$next ne "NULL"} { lappend queue $next }
            }
        }
        lappend lengths $count
    }
    return $lengths
}
set chains_before [chain_lengths]

# List the free spares, those whose inputs all sit on their cluster's tie-low net
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_\d+_low$} [$net getName]]} { set free 0 }
    }
    if {$free} { dict lappend free_spares [[$inst getMaster] getName] $inst }
}

# Take the nearest free spare of a cell, from the preferred cluster while it has one
set preferred ""
proc take_spare {cell point {accept {}}} {
    global free_spares preferred
    set master ${cell}_ASAP7_75t_L
    set best ""
    set best_distance inf
    foreach inst [dict get $free_spares $master] {
        if {$accept ne "" && ![{*}$accept $inst]} continue
        set gap [distance [location $inst] $point]
        if {$preferred ne "" && [string match ${preferred}_* [$inst getName]]} { set gap -1 }
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "freeze-off eco: no free $cell spare" }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    return $best
}

# Prefer the nearest cluster that holds a whole group
# Spare gates drive 1x, so a group spread over several clusters loses tens of picoseconds on its wires.
proc prefer_cluster {cells point} {
    global free_spares preferred block
    set needed {}
    foreach cell $cells { dict incr needed ${cell}_ASAP7_75t_L }
    set held {}
    dict for {master insts} $free_spares {
        foreach inst $insts {
            regexp {^(spare_\d+)_} [$inst getName] -> prefix
            dict incr held $prefix,$master
        }
    }
    set preferred ""
    set best_distance inf
    foreach tie [$block getInsts] {
        if {![regexp {^(spare_\d+)_tie$} [$tie getName] -> prefix]} continue
        set fits 1
        dict for {master count} $needed {
            if {![dict exists $held $prefix,$master] || [dict get $held $prefix,$master] < $count} { set fits 0 }
        }
        set gap [distance [location $tie] $point]
        if {$fits && $gap < $best_distance} {
            set preferred $prefix
            set best_distance $gap
        }
    }
}

# Wire a spare gate and return its output net
# The gates are dont_touch, so the mark comes off while the pins move and goes back on after.
set used_spares {}
set gate_pins {NAND2x1 {A B} NOR2x1 {A B} AOI21x1 {A1 A2 B} INVx1 {A}}
proc spare_gate {cell inputs name point} {
    global block gate_pins used_spares
    set inst [take_spare $cell $point]
    $inst setDoNotTouch 0
    foreach pin [dict get $gate_pins $cell] net $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block $name]
    if {$output eq "NULL"} { error "freeze-off eco: net $name exists already" }
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    lappend used_spares [list [$inst getName] $cell $name]
    return $output
}

# Take a spare flip-flop of a clock near a point and give its QN a net
# It holds the register itself, so D takes the next state and QN gives the complement.
proc on_clock {port inst} {
    return [expr {[clock_port [[$inst findITerm CLK] getNet]] eq [list $port 0]}]
}
proc spare_flop {port point register net_name} {
    global block used_spares
    set flop [take_spare SDFHx1 $point [list on_clock $port]]
    set output [odb::dbNet_create $block $net_name]
    if {$output eq "NULL"} { error "freeze-off eco: net $net_name exists already" }
    [$flop findITerm QN] connect $output
    lappend used_spares [list [$flop getName] SDFHx1 $register]
    puts "freeze-off eco: $register on [$flop getName] at [microns [location $flop]]"
    return $flop
}

# Find a synchronized reset where it passes nearest, true
# Repair has split the resets into trees of buffers and inverters, so a tree is walked with its polarity.
proc reset_near {root_name point} {
    set root [[ord::get_db_block] findNet $root_name]
    if {$root eq "NULL"} { error "freeze-off eco: no reset net $root_name" }
    set queue [list [list $root 1]]
    set best ""
    set best_distance inf
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net held
        set driver [net_driver $net]
        if {$held && $driver ne ""} {
            set gap [distance [location [$driver getInst]] $point]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $held]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $held}]]
            }
        }
    }
    return $best
}

# Move a D pin from its net to a new one
proc move_d {flop net} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    $iterm connect $net
    puts "freeze-off eco: [$flop getName]/D from [$old getName] to [$net getName]"
}

global_route -start_incremental

# CONFIG.FREEZE_OFF on a spare pclk flip-flop
# The flop sits on a free pclk leaf, so the CONFIG gate's enable (config_write | apb_reset) selects between
# pwdata[8] and the flop's own value: next = ~apb_reset & (enable ? pwdata[8] : freeze_off).
set config_point [centre_of {u_apb_registers/config_width_minus_one*}]
set config_flop [spare_flop pclk $config_point u_apb_registers/config_freeze_off u_apb_registers/config_freeze_off_n]
set config_freeze_n [[$config_flop findITerm QN] getNet]
set config_point [location $config_flop]
set config_enable [[[one_cell {u_apb_registers/u_config_gate/*}] findITerm ENA] getNet]
set write_data [buffer_root [[$block findBTerm {apb_pwdata[8]}] getNet]]
foreach iterm [$write_data getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set write_data [[$inst findITerm Y] getNet]
    }
}
set apb_reset [reset_near u_apb_reset_synchronizer/reset_out $config_point]

# Build the next state, with pwdata[8] delayed through two inverters
# The port's hold at FF is measured from the port register's clock, and the direct path left 9 ps on D0.
prefer_cluster {INVx1 INVx1 NOR2x1 AOI21x1 NOR2x1} $config_point
set write_data_n [spare_gate INVx1 [list $write_data] u_apb_registers/freeze_off_data_n $config_point]
set write_data_late [spare_gate INVx1 [list $write_data_n] u_apb_registers/freeze_off_data $config_point]
set config_keep [spare_gate NOR2x1 [list $config_enable $config_freeze_n] u_apb_registers/freeze_off_keep $config_point]
set config_value_n [spare_gate AOI21x1 [list $config_enable $write_data_late $config_keep] \
    u_apb_registers/freeze_off_value_n $config_point]
set config_next [spare_gate NOR2x1 [list $apb_reset $config_value_n] u_apb_registers/freeze_off_next $config_point]
set preferred ""
[$config_flop findITerm D] connect $config_next
puts "freeze-off eco: enable [$config_enable getName], data [$write_data getName], reset [$apb_reset getName]"

# Carry the bit in a configuration load
# request_data[8] is 0 in a load today, so its D becomes the old D OR (config_pending & freeze_off).
set request_flop [one_cell {u_apb_registers/request_data[8]*}]
set request_point [location $request_flop]
set request_old [[$request_flop findITerm D] getNet]
set pending_n [pin_net {u_apb_registers/config_pending*} QN]
prefer_cluster {NOR2x1 NOR2x1 INVx1} $request_point
set request_term [spare_gate NOR2x1 [list $pending_n $config_freeze_n] u_apb_registers/request_freeze_off $request_point]
set request_next_n [spare_gate NOR2x1 [list $request_old $request_term] u_apb_registers/request_data_next_n\[8\] \
    $request_point]
set request_next [spare_gate INVx1 [list $request_next_n] u_apb_registers/request_data_next\[8\] $request_point]
set preferred ""
move_d $request_flop $request_next

# Read the bit back in a local CONFIG read
# The read answer's CONFIG select (select_config & ~transfer_error & ~capture_acknowledge) is the net that
# gates config_width_minus_one[1] into apb_prdata[1], whose ID bit is 0 as bit 8's is.
set read_driver [driver_of [pin_net {u_apb_registers/apb_prdata[1]*} D] AO32* "apb_prdata\[1\]/D"]
set width_n [pin_net {u_apb_registers/config_width_minus_one[1]*} QN]
set config_select ""
foreach {pin partner} {B1 B2 B2 B1} {
    set net [[$read_driver findITerm $pin] getNet]
    if {$net eq $width_n || [inverted_pair $net $width_n]} { set config_select [[$read_driver findITerm $partner] getNet] }
}
if {$config_select eq ""} { error "freeze-off eco: [$read_driver getName] has no term of config_width_minus_one\[1\]" }
set read_flop [one_cell {u_apb_registers/apb_prdata[8]*}]
set read_point [location $read_flop]
set read_old [[$read_flop findITerm D] getNet]
prefer_cluster {INVx1 AOI21x1 INVx1} $read_point
set config_freeze [spare_gate INVx1 [list $config_freeze_n] u_apb_registers/config_freeze_off $read_point]
set read_next_n [spare_gate AOI21x1 [list $config_select $config_freeze $read_old] u_apb_registers/read_data_next_n\[8\] \
    $read_point]
set read_next [spare_gate INVx1 [list $read_next_n] u_apb_registers/read_data_next\[8\] $read_point]
set preferred ""
move_d $read_flop $read_next
puts "freeze-off eco: CONFIG read select [$config_select getName] from [$read_driver getName]"

# Take the admission's two flip-flops beside its configuration registers
set admission_point [centre_of {u_admission/pending_width* u_admission/width_minus_one*}]
set pending_flop [spare_flop clk $admission_point u_admission/pending_freeze u_admission/pending_freeze_n]
set applied_flop [spare_flop clk $admission_point u_admission/freeze_off u_admission/freeze_off_n]
set pending_freeze_n [[$pending_flop findITerm QN] getNet]
set applied_freeze_n [[$applied_flop findITerm QN] getNet]

# Find the configuration-valid strobe at the width's pending register
# pending_width[0] takes pw & ~pcv | held & pcv | reset, so the strobe and its inverse are its A2 and B2.
set pending_driver [driver_of [pin_net {u_admission/pending_width[0]*} D] AO221* "pending_width\[0\]/D"]
set valid_n [[$pending_driver findITerm A2] getNet]
set valid [[$pending_driver findITerm B2] getNet]
if {![inverted_pair $valid $valid_n]} { error "freeze-off eco: [$pending_driver getName] A2 and B2 are not a pair" }
puts "freeze-off eco: pending_config_valid [$valid getName], inverse [$valid_n getName]"

# Hold the bit as the width's pending value
# next = ~reset & (pcv ? request_data_held[8] : pending_freeze), from two AOI21 and an inverter.
set pending_point [location $pending_flop]
set held_n [pin_net {u_status_registers/request_data_held[8]*} QN]
set core_reset [reset_near u_core_reset_synchronizer/reset_out $pending_point]
prefer_cluster {AOI21x1 INVx1 AOI21x1} $pending_point
set pending_keep_n [spare_gate AOI21x1 [list $valid_n $pending_freeze_n $core_reset] u_admission/pending_freeze_keep_n \
    $pending_point]
set pending_keep [spare_gate INVx1 [list $pending_keep_n] u_admission/pending_freeze_keep $pending_point]
set pending_next [spare_gate AOI21x1 [list $valid $held_n $pending_keep] u_admission/pending_freeze_next $pending_point]
set preferred ""
[$pending_flop findITerm D] connect $pending_next
puts "freeze-off eco: core reset [$core_reset getName] at the pending flop"

# Apply the bit with the width
# width_minus_one[0] loads on A1 of its OAI22 (apply_config | reset) and holds on B2, the inverse. Where it
# loads, the pending flop's D is the applied value: pcv ? request_data_held[8] : pending without a reset,
# and 0 under one. next = load ? pending_next : freeze_off.
set width_driver [driver_of [pin_net {u_admission/width_minus_one[0]*} D] OAI22* "width_minus_one\[0\]/D"]
set width_load [[$width_driver findITerm A1] getNet]
if {![inverted_pair $width_load [[$width_driver findITerm B2] getNet]]} {
    error "freeze-off eco: [$width_driver getName] A1 and B2 are not a pair"
}
set applied_point [location $applied_flop]
prefer_cluster {NOR2x1 AOI21x1 INVx1} $applied_point
set applied_keep [spare_gate NOR2x1 [list $width_load $applied_freeze_n] u_admission/freeze_off_keep $applied_point]
set applied_next_n [spare_gate AOI21x1 [list $width_load $pending_next $applied_keep] u_admission/freeze_off_next_n \
    $applied_point]
set applied_next [spare_gate INVx1 [list $applied_next_n] u_admission/freeze_off_next $applied_point]
set preferred ""
[$applied_flop findITerm D] connect $applied_next
puts "freeze-off eco: width load [$width_load getName] from [$width_driver getName]"

# Gate the periodic term at the D pin of s2_periodic
# s2_periodic feeds only the freeze rule, while u1_alias_hit behind it is near-critical and stays as it is.
set periodic_flop [one_cell {u_evaluation/u_track_update/s2_periodic*}]
set periodic_point [location $periodic_flop]
set periodic_old [[$periodic_flop findITerm D] getNet]
prefer_cluster {NAND2x1 INVx1} $periodic_point
set periodic_next_n [spare_gate NAND2x1 [list $periodic_old $applied_freeze_n] u_evaluation/u_track_update/periodic_next_n \
    $periodic_point]
set periodic_next [spare_gate INVx1 [list $periodic_next_n] u_evaluation/u_track_update/periodic_next $periodic_point]
set preferred ""
move_d $periodic_flop $periodic_next

# Join each used spare flip-flop to its nearest clock leaf and scan chain
# A leaf is a clock net under buffers alone. The tree builder hung every spare flop on a leaf of its own
# cluster, so a spare already on an ungated leaf of its clock stays there: moving it to another leaf
# changes the frozen tree's sinks. The spare goes into the chain just ahead of the nearest chain flop of
# its clock, which then shifts from the spare's QN, so that chain gains a flop and an inversion.
set chain_notes {}
foreach entry $used_spares {
    lassign $entry name cell
    if {$cell ne "SDFHx1"} continue
    set flop [$block findInst $name]
    set point [location $flop]
    set clock_net [[$flop findITerm CLK] getNet]
    set port [lindex [clock_port $clock_net] 0]
    set leaf ""
    set leaf_distance inf
    set neighbour ""
    set neighbour_distance inf
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        lassign [clock_port $net] inst_port gated
        if {$inst_port ne $port} continue
        set gap [distance [location $inst] $point]
        if {$gap < $neighbour_distance} {
            set neighbour $inst
            set neighbour_distance $gap
        }
        set driver [net_driver $net]
        if {$gated || $driver eq ""} continue
        set gap [distance [location [$driver getInst]] $point]
        if {$gap < $leaf_distance} {
            set leaf $net
            set leaf_distance $gap
        }
    }
    if {[clock_port $clock_net] eq [list $port 0] && [net_driver $clock_net] ne ""} {
        set leaf $clock_net
        set leaf_distance [distance [location [[net_driver $clock_net] getInst]] $point]
    }
    set moved [expr {$leaf ne $clock_net}]
    if {$moved} { [$flop findITerm CLK] connect $leaf }
    [$flop findITerm SI] connect [[$neighbour findITerm SI] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
    set neighbour_name [string map {\\ {}} [$neighbour getName]]
    lappend chain_notes [list $name [$leaf getName] $moved [expr {$leaf_distance / double($dbu)}] $neighbour_name \
        [expr {$neighbour_distance / double($dbu)}]]
    puts [format "freeze-off eco: %s on clock leaf %s%s, shifts ahead of %s" $name [$leaf getName] \
        [expr {$moved ? " (moved)" : ""}] $neighbour_name]
}

# Take the wires off every net whose pins changed
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
}
set changed [lsort -unique $changed]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "freeze-off eco: [llength $used_spares] spare cells used, [llength $changed] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $build/eco/drc.rpt -verbose 1
set drc_file [open $build/eco/drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file

# Report the timing of the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
read_spef $build/eco/eco.spef
report_clock_skew
report_corners eco
set timing_after [timing_figures]
report_design_area
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/hold_ends.rpt
report_checks -path_delay max -scene ss -through [get_pins [lindex $watched 0]] -format full_clock_expanded \
    > $build/eco/periodic_path.rpt
foreach note $chain_notes {
    lappend watched [lindex $note 0]/D [lindex $note 0]/SI [lindex $note 4]/SI
}
set slacks_after [pin_slacks $watched]
set chains_after [chain_lengths]

save_stage eco

# Write the record of the change
set record [open $build/eco/freeze_off_record.txt w]
puts $record "Freeze-off ECO on $start"
puts $record "\nSpare cells used ([llength $used_spares])"
foreach entry $used_spares {
    lassign $entry name cell output
    puts $record [format "  %-24s %-8s %-44s %s" $name $cell $output [microns [location [$block findInst $name]]]]
}
puts $record "\nScan chains (flip-flops)"
puts $record [format "  %5s %7s %7s" chain before after]
for {set chain 0} {$chain < 16} {incr chain} {
    puts $record [format "  %5d %7d %7d" $chain [lindex $chains_before $chain] [lindex $chains_after $chain]]
}
foreach note $chain_notes {
    lassign $note name leaf moved leaf_distance neighbour neighbour_distance
    puts $record [format "  %s: clock leaf %s%s, its driver %.1f um away; shifts into %s, %.1f um away" \
        $name $leaf [expr {$moved ? " (moved to it)" : " (kept)"}] $leaf_distance $neighbour $neighbour_distance]
}
puts $record "\nRouter markers after the ECO: $markers"
puts $record "\nTiming, extracted wires (ps)"
puts $record [format "  %-6s %-6s %10s %10s %10s %10s" corner run "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {ss ff} {
    foreach run {before after} figures [list $timing_before $timing_after] {
        puts $record [format "  %-6s %-6s %10.1f %10.1f %10.1f %10.1f" $scene $run {*}[dict get $figures $scene]]
    }
}
puts $record "\nSlack at the changed endpoints, setup at SS and hold at FF (ps)"
puts $record [format "  %-56s %9s %9s %9s %9s" endpoint "setup" "hold" "setup" "hold"]
puts $record [format "  %-56s %9s %9s %9s %9s" "" before before after after]
foreach name $watched {
    set before [expr {[dict exists $slacks_before $name] ? [dict get $slacks_before $name] : {- -}}]
    puts $record [format "  %-56s %9s %9s %9s %9s" $name {*}[lmap value [concat $before [dict get $slacks_after $name]] {
        expr {[string is double -strict $value] ? [format %.1f $value] : $value}
    }]]
}
puts $record "\nChanged nets ([llength $changed])"
foreach name $changed { puts $record "  $name" }
close $record
puts "freeze-off eco: record in $build/eco/freeze_off_record.txt"
puts "freeze-off eco: saved"
