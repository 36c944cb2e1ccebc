# Scan chain order by clock leaf

# Sourced by the clock tree stage once the tree is built. Each chain keeps its flip-flops, its first
# and its last one, and is stitched again leaf by leaf, so that most shift paths start and end on one
# clock net and meet hold without buffers.
set block [ord::get_db_block]

# Find the driver terminal of a net, or the input port
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    return {}
}

# Trace a scan input back through buffers and inverter pairs to a flip-flop or a port
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [scan_driver $net] kind driver
        if {$kind eq "port"} { return [list port [$driver getName]] }
        if {$kind ne "iterm"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV)} $master]} { return [list other $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Read the chains from their scan inputs
set chain_of_port {}
set next_of {}
set first_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
        dict set next_of [$source getName] $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        dict set first_of $chain $inst
    }
}
set chains {}
foreach chain [lsort -integer [dict keys $first_of]] {
    set members [list [dict get $first_of $chain]]
    while {[dict exists $next_of [[lindex $members end] getName]]} {
        lappend members [dict get $next_of [[lindex $members end] getName]]
    }
    dict set chains $chain $members
}
if {[dict size $chains] != 16} { error "scan order: found [dict size $chains] chains, not 16" }

# Find the terminal that takes a chain's last output toward its scan_out port
proc output_terminal {chain last} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set qn [[$last findITerm QN] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [scan_driver $net] kind driver
        if {$kind ne "iterm"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        if {[$input getNet] eq $qn} { return $input }
        set net [$input getNet]
    }
    error "scan order: scan_out\[$chain\] does not trace back to [$last getName]"
}

# Note each flip-flop's clock leaf and clock arrival
proc rise_arrival {iterm} {
    set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [$path arrival]]
}

# Order one chain: leaves in a U, up the west half and down the east half, each leaf's flip-flops
# from the nearest to the last one taken
proc leaf_order {members} {
    set first [lindex $members 0]
    set last [lindex $members end]
    set leaves {}
    foreach inst [lrange $members 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set centres {}
    dict for {leaf insts} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set by_x [lsort -integer -index 1 $centres]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [lmap entry [concat $west $east] { lindex $entry 0 }]
    if {[dict exists $leaves $first_leaf]} {
        set order [concat [list $first_leaf] [lsearch -all -inline -not -exact $order $first_leaf]]
    }
    if {[dict exists $leaves $last_leaf] && $last_leaf ne $first_leaf} {
        set order [concat [lsearch -all -inline -not -exact $order $last_leaf] [list $last_leaf]]
    }
    set result [list $first]
    foreach leaf $order {
        set left [dict get $leaves $leaf]
        while {[llength $left]} {
            lassign [[lindex $result end] getLocation] px py
            set best 0
            set best_distance inf
            set index 0
            foreach inst $left {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend result [lindex $left $best]
            set left [lreplace $left $best $best]
        }
    }
    lappend result $last
    return $result
}

# Count the shift paths that change leaf, and those whose capture leaf is clocked later
proc leaf_changes {members} {
    set changes 0
    set later 0
    foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
        set launch_clock [$launch findITerm CLK]
        set capture_clock [$capture findITerm CLK]
        if {[$launch_clock getNet] eq [$capture_clock getNet]} continue
        incr changes
        if {[rise_arrival $capture_clock] > [rise_arrival $launch_clock] + 5.0} { incr later }
    }
    return [list $changes $later]
}

# Stitch every chain again
set removed 0
dict for {chain members} $chains {
    lassign [leaf_changes $members] before_changes before_later
    set order [leaf_order $members]
    if {[llength $order] != [llength $members]} { error "scan order: chain $chain lost flip-flops" }
    set output [output_terminal $chain [lindex $members end]]
    set input_net [[[lindex $members 0] findITerm SI] getNet]
    set old_nets {}
    set previous $input_net
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
            $si disconnect
            $si connect $previous
            lappend old_nets $old
        }
        set previous [[$inst findITerm QN] getNet]
    }
    $output disconnect
    $output connect $previous

    # Take out buffers and inverters that now drive nothing
    foreach net $old_nets {
        while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lassign [scan_driver $net] kind driver
            if {$kind ne "iterm"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    lassign [leaf_changes $order] after_changes after_later
    puts [format "scan order: chain %2d, %5d flip-flops, leaf changes %4d to %4d, to a later leaf %4d to %4d" \
        $chain [llength $order] $before_changes $after_changes $before_later $after_later]
}
puts "scan order: $removed buffers left without loads taken out"
