# Stepping B0 metal-only ECO

source flow/setup.tcl
set start $::env(B0_START)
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
    if {[llength $cells] != 1} { error "b0 eco: $pattern matches [llength $cells] cells" }
    return [sta::sta_to_db_inst $cells]
}

# Find the net on a pin of that cell
proc pin_net {pattern pin} {
    set net [[[one_cell $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "b0 eco: $pattern/$pin is open" }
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

# Time the A0 layout
proc timing_figures {} {
    set figures {}
    foreach scene {ss ff} {
        dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return $figures
}
proc pin_slacks {names} {
    set slacks {}
    foreach name $names {
        set pin [get_pins $name]
        dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/a0.spef
read_spef $build/eco/a0.spef
report_corners a0
set timing_before [timing_figures]
set watched [list [get_full_name [get_pins -of_objects [get_cells {u_write_band/p3_replace*}] -filter "name == D"]] \
    [get_full_name [get_pins -of_objects [get_cells {u_status_registers/acknowledge_data[2]*}] -filter "name == D"]]]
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
    if {$best eq ""} { error "b0 eco: no free $cell spare" }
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
set gate_pins {NAND2x1 {A B} NOR2x1 {A B} XNOR2x1 {A B} AOI21x1 {A1 A2 B} INVx1 {A}}
proc spare_gate {cell inputs name point} {
    global block gate_pins used_spares
    set inst [take_spare $cell $point]
    $inst setDoNotTouch 0
    foreach pin [dict get $gate_pins $cell] net $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block $name]
    if {$output eq "NULL"} { error "b0 eco: net $name exists already" }
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    lappend used_spares [list [$inst getName] $cell $name]
    return $output
}

# Signals below are a net and a polarity, 1 where the net holds the signal and 0 where it holds the complement
# Bring a signal to a polarity
proc in_polarity {signal polarity name point} {
    lassign $signal net held
    if {$held == $polarity} { return $net }
    return [spare_gate INVx1 [list $net] $name $point]
}

# Build the AND of signals from NAND and NOR gates
# True signals pair in a NAND and complements in a NOR, so the polarity alternates by level and an inverter
# is needed only where one of each is left.
proc all_of {signals name point} {
    set count 0
    while {[llength $signals] > 1} {
        set next {}
        foreach held {1 0} cell {NAND2x1 NOR2x1} {
            set group [lsearch -all -inline -index 1 $signals $held]
            while {[llength $group] >= 2} {
                set group [lassign $group first second]
                set net [spare_gate $cell [list [lindex $first 0] [lindex $second 0]] ${name}_[incr count] $point]
                lappend next [list $net [expr {1 - $held}]]
            }
            lappend next {*}$group
        }
        if {[llength $next] == 2 && [lindex $next 0 1] != [lindex $next 1 1]} {
            set signal [lindex $next 1]
            set net [in_polarity $signal [expr {1 - [lindex $signal 1]}] ${name}_[incr count] $point]
            set next [list [lindex $next 0] [list $net [expr {1 - [lindex $signal 1]}]]]
        }
        set signals $next
    }
    return [lindex $signals 0]
}

proc register_complement {pattern} {
    return [list [pin_net $pattern QN] 0]
}

global_route -start_incremental

# Find the hook pin of the replace gate
set replace_gate [[net_driver [pin_net {u_write_band/p3_replace*} D]] getInst]
set hook_pin ""
foreach iterm [$replace_gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { set hook_pin $iterm }
}
if {$hook_pin eq ""} { error "b0 eco: the replace gate [$replace_gate getName] has no tie-low input" }
set hook_net [$hook_pin getNet]
set hook_tie [[net_driver $hook_net] getInst]
set compare_point [location $replace_gate]
puts "b0 eco: hook [$hook_net getName] from [$hook_tie getName] into [$replace_gate getName]/[[$hook_pin getMTerm] getName]"

# Form the resident flip count from registers
# The layout's own bypass mux for these bits lies about 70 um from the select, behind the buffered match
# flags, and a compare on its output missed setup at SS by 63 ps. The spares form it again as
# match_write ? store_word : match_hold ? hold_word : read_register, with store_word taken from its own
# mux ahead of the buffers on hold_word's D pins.
set write_flop [one_cell {u_write_band/p2_match_write*}]
set hold_flop [one_cell {u_write_band/p2_match_hold*}]
set write_match_n [[$write_flop findITerm QN] getNet]
set hold_match_n [[$hold_flop findITerm QN] getNet]
set select_point [location $hold_flop]

# Decode the source beside the match registers
# Each match output drives a dozen loads already, so it takes two spare inputs at most.
prefer_cluster {INVx1 INVx1 NAND2x1 NAND2x1} $select_point
set write_match [spare_gate INVx1 [list $write_match_n] u_write_band/flip_match_write $select_point]
set hold_match [spare_gate INVx1 [list $hold_match_n] u_write_band/flip_match_hold $select_point]
set take_read_n [spare_gate NAND2x1 [list $write_match_n $hold_match_n] u_write_band/flip_take_read_n $select_point]
set take_held_n [spare_gate NAND2x1 [list $write_match_n $hold_match] u_write_band/flip_take_held_n $select_point]
set preferred ""

# Mux each bit, one cluster a bit
# resident = (match_write & store_word) | (take_held & hold_word) | (take_read & read_register)
for {set bit 0} {$bit < 4} {incr bit} {
    set held_flop [one_cell "u_write_band/hold_word\[$bit\]*"]
    set read_flop [one_cell "u_write_band/read_register\[$bit\]*"]
    set stored [buffer_root [[$held_flop findITerm D] getNet]]
    set point [location $held_flop]
    prefer_cluster {NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1} $point
    set from_held [spare_gate NOR2x1 [list $take_held_n [[$held_flop findITerm QN] getNet]] u_write_band/flip_from_held\[$bit\] $point]
    set from_read [spare_gate NOR2x1 [list $take_read_n [[$read_flop findITerm QN] getNet]] u_write_band/flip_from_read\[$bit\] $point]
    set older_n [spare_gate NOR2x1 [list $from_held $from_read] u_write_band/flip_older_n\[$bit\] $point]
    set from_write_n [spare_gate NAND2x1 [list $write_match $stored] u_write_band/flip_from_write_n\[$bit\] $point]
    set resident($bit) [spare_gate NAND2x1 [list $from_write_n $older_n] u_write_band/flip_resident\[$bit\] $point]
    set preferred ""
    set landing_n($bit) [pin_net "u_write_band/p2_record\[$bit\]*" QN]
}

# Compare each bit beside the replace gate
# With a the landing's count and b the resident's: below_n = ~(~a & b), above = a & ~b, differ = a ^ b.
for {set bit 0} {$bit < 4} {incr bit} {
    set below_n($bit) [spare_gate NAND2x1 [list $landing_n($bit) $resident($bit)] u_write_band/flip_below_n\[$bit\] $compare_point]
}
foreach bit {1 3} {
    set above($bit) [spare_gate NOR2x1 [list $landing_n($bit) $resident($bit)] u_write_band/flip_above\[$bit\] $compare_point]
}
foreach bit {2 3} {
    set differ($bit) [spare_gate XNOR2x1 [list $landing_n($bit) $resident($bit)] u_write_band/flip_differ\[$bit\] $compare_point]
}

# Compare each half
# A half is below where its high bit is not above and either bit is below.
set below_low [spare_gate AOI21x1 [list $below_n(1) $below_n(0) $above(1)] u_write_band/flip_below_low $compare_point]
set below_high [spare_gate AOI21x1 [list $below_n(3) $below_n(2) $above(3)] u_write_band/flip_below_high $compare_point]
set equal_high [spare_gate NOR2x1 [list $differ(3) $differ(2)] u_write_band/flip_equal_high $compare_point]
set below_high_n [spare_gate INVx1 [list $below_high] u_write_band/flip_below_high_n $compare_point]
set below_low_n [spare_gate NAND2x1 [list $equal_high $below_low] u_write_band/flip_below_low_n $compare_point]

# Move the hook pin from the tie-low cell to the compare
set select_hook [spare_gate NAND2x1 [list $below_high_n $below_low_n] u_write_band/select_hook $compare_point]
$hook_tie setDoNotTouch 0
[$hook_tie findITerm L] disconnect
$hook_tie setDoNotTouch 1
$hook_pin connect $select_hook
set freed_hook [$hook_net getName]

# Take a spare flip-flop for STATUS.FROZEN
# It holds the flag itself, so D takes the next state and QN gives the complement.
proc on_core_clock {inst} {
    return [expr {[clock_port [[$inst findITerm CLK] getNet]] eq {clk 0}}]
}
set frozen_flop [take_spare SDFHx1 [location [one_cell {u_status_registers/status[1]*}]] on_core_clock]
set frozen_point [location $frozen_flop]
set frozen_n [odb::dbNet_create $block u_status_registers/frozen_n]
[$frozen_flop findITerm QN] connect $frozen_n
lappend used_spares [list [$frozen_flop getName] SDFHx1 u_status_registers/status\[2\]]
puts "b0 eco: STATUS.FROZEN on [$frozen_flop getName] at [microns $frozen_point]"

# Find the core reset where it passes nearest, true
# Repair has split the reset into a tree of buffers and inverters, so the tree is walked with its polarity.
proc reset_near {point} {
    set root [[ord::get_db_block] findNet u_core_reset_synchronizer/reset_out]
    if {$root eq "NULL"} { error "b0 eco: no core reset net" }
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

# Set on a freeze, clear on a write of one, reset with the core
# frozen_event = vector_out_valid & out_frozen, clear = request_active & kind 2 & request_data_held[2].
set frozen_event [all_of [list \
    [register_complement {u_evaluation/u_track_update/vector_out_valid*}] \
    [register_complement {u_evaluation/u_track_update/out_frozen*}]] u_status_registers/frozen_event $frozen_point]
set frozen_clear [all_of [list \
    [register_complement {u_status_registers/request_active*}] \
    [register_complement {u_status_registers/request_kind_held[1]*}] \
    [list [pin_net {u_status_registers/request_kind_held[0]*} QN] 1] \
    [register_complement {u_status_registers/request_data_held[2]*}]] u_status_registers/frozen_clear $frozen_point]
set frozen_keep [all_of [list [list $frozen_n 0] [list [lindex $frozen_clear 0] [expr {1 - [lindex $frozen_clear 1]}]]] \
    u_status_registers/frozen_keep $frozen_point]
set frozen_idle [spare_gate NOR2x1 [list [in_polarity $frozen_keep 1 u_status_registers/frozen_keep_true $frozen_point] \
    [in_polarity $frozen_event 1 u_status_registers/frozen_event_true $frozen_point]] u_status_registers/frozen_idle $frozen_point]
set core_reset [reset_near $frozen_point]
set frozen_next [spare_gate NOR2x1 [list $core_reset $frozen_idle] u_status_registers/frozen_next $frozen_point]
[$frozen_flop findITerm D] connect $frozen_next
puts "b0 eco: STATUS.FROZEN reset from [$core_reset getName]"

# Read the flag into bit 2 of the status answer
# acknowledge_data[2] loads only on a read, so its D pin becomes the old D OR (status read & flag), where the
# status read is request_active & kind 1 & address 0x008.
set answer_flop [one_cell {u_status_registers/acknowledge_data[2]*}]
set answer_point [location $answer_flop]
set answer_old [[$answer_flop findITerm D] getNet]
set select_signals [list \
    [register_complement {u_status_registers/request_active*}] \
    [list [pin_net {u_status_registers/request_kind_held[1]*} QN] 1] \
    [register_complement {u_status_registers/request_kind_held[0]*}] \
    [list $frozen_n 0]]
for {set bit 0} {$bit < 12} {incr bit} {
    set address_bit [pin_net "u_status_registers/request_data_held\[$bit\]*" QN]
    lappend select_signals [list $address_bit [expr {$bit == 3 ? 0 : 1}]]
}
set frozen_read [all_of $select_signals u_status_registers/frozen_read $answer_point]
set answer_old_n [spare_gate INVx1 [list $answer_old] u_status_registers/answer_old_n $answer_point]
set answer_new [spare_gate NAND2x1 [list $answer_old_n [in_polarity $frozen_read 0 u_status_registers/frozen_read_n $answer_point]] \
    u_status_registers/answer_next $answer_point]
[$answer_flop findITerm D] connect $answer_new

# Join each used spare flip-flop to its nearest clock leaf and scan chain
# A leaf is a clock net under buffers alone. The spare goes into the chain just ahead of the nearest chain
# flop of its clock, which then shifts from the spare's QN, so that chain gains a flop and an inversion.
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
    set moved [expr {$leaf ne $clock_net}]
    if {$moved} { [$flop findITerm CLK] connect $leaf }
    [$flop findITerm SI] connect [[$neighbour findITerm SI] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
    set neighbour_name [string map {\\ {}} [$neighbour getName]]
    lappend chain_notes [list $name [$leaf getName] $moved [expr {$leaf_distance / double($dbu)}] $neighbour_name \
        [expr {$neighbour_distance / double($dbu)}]]
    puts [format "b0 eco: %s on clock leaf %s%s, shifts ahead of %s" $name [$leaf getName] \
        [expr {$moved ? " (moved)" : ""}] $neighbour_name]
}

# Take the wires off every net whose pins changed
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} { lappend changed $name }
}
set changed [lsort -unique $changed]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Remove the old hook net, which has no pin left
set old_hook [$block findNet $freed_hook]
if {[llength [$old_hook getITerms]] == 0 && [llength [$old_hook getBTerms]] == 0} {
    odb::dbNet_destroy $old_hook
    set changed [lsearch -all -inline -not -exact $changed $freed_hook]
}
puts "b0 eco: [llength $used_spares] spare cells used, [llength $changed] nets to route again"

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
report_corners b0
set timing_after [timing_figures]
report_design_area
report_checks -path_delay max -scene ss -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 -format end > $build/eco/hold_ends.rpt
report_checks -path_delay max -scene ss -through [get_pins [lindex $watched 0]] -format full_clock_expanded > $build/eco/select_path.rpt
foreach note $chain_notes {
    lappend watched [lindex $note 0]/D [lindex $note 0]/SI [lindex $note 4]/SI
}
set slacks_after [pin_slacks $watched]
set chains_after [chain_lengths]

save_stage eco

# Write the record of the change
set record [open $build/eco/b0_record.txt w]
puts $record "B0 ECO on $start"
puts $record "\nSpare cells used ([llength $used_spares])"
foreach entry $used_spares {
    lassign $entry name cell output
    puts $record [format "  %-24s %-8s %-44s %s" $name $cell $output [microns [location [$block findInst $name]]]]
}
puts $record "\nScan chains (flip-flops)"
puts $record [format "  %5s %7s %7s" chain A0 B0]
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
    foreach run {A0 B0} figures [list $timing_before $timing_after] {
        puts $record [format "  %-6s %-6s %10.1f %10.1f %10.1f %10.1f" $scene $run {*}[dict get $figures $scene]]
    }
}
puts $record "\nSlack at the changed endpoints, worst of both corners (ps)"
puts $record [format "  %-56s %9s %9s %9s %9s" endpoint "A0 setup" "A0 hold" "B0 setup" "B0 hold"]
foreach name $watched {
    set before [expr {[dict exists $slacks_before $name] ? [dict get $slacks_before $name] : {- -}}]
    puts $record [format "  %-56s %9s %9s %9s %9s" $name {*}[lmap value [concat $before [dict get $slacks_after $name]] {
        expr {[string is double -strict $value] ? [format %.1f $value] : $value}
    }]]
}
puts $record "\nChanged nets ([llength $changed])"
foreach name $changed { puts $record "  $name" }
close $record
puts "b0 eco: record in $build/eco/b0_record.txt"
puts "b0 eco: saved"
