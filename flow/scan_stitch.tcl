# Scan chain stitching

source flow/setup.tcl
read_stage global_place

set block [ord::get_db_block]
set chain_count 16

# Find the driver of a net: a port name, an instance terminal, or nothing
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    return {}
}

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "iterm"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Collect the sources of a data pin over a few levels of logic, each with the level it was found at
proc data_sources {net levels {level 0}} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list [list port $driver $level]] }
    if {$kind ne "iterm"} { return {} }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list [list flop [$inst getName] $level]] }
    if {$level == $levels} { return {} }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL"} continue
        lappend sources {*}[data_sources $input $levels [expr {$level + 1}]]
    }
    return $sources
}

# Sort the scan flip-flops by clock domain
set domain_of {}
set flops {pclk {} clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} {
        error "scan stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
    }
    dict set domain_of [$inst getName] $port
    dict lappend flops $port $inst
}
puts "scan stitch: [llength [dict get $flops clk]] clk and [llength [dict get $flops pclk]] pclk flip-flops"

# Mark synchronizer first stages
# A flip-flop whose data comes from the other clock within four levels, or from an asynchronous reset
# port through one inverter at most, is a first stage. Resets that reach a register through the test
# bypass of a reset synchronizer lie deeper and do not count.
set first_stage {}
dict for {name port} $domain_of {
    set inst [$block findInst $name]
    foreach source [data_sources [[$inst findITerm D] getNet] 4] {
        lassign $source kind what level
        set foreign [expr {$kind eq "flop" && [dict get $domain_of $what] ne $port}]
        set asynchronous [expr {$kind eq "port" && $what in {rst_n presetn} && $level <= 1}]
        if {$foreign || $asynchronous} {
            dict set first_stage $name 1
            break
        }
    }
}
puts "scan stitch: [dict size $first_stage] synchronizer first stages"

# Order a group of flip-flops as a U: up the west half, down the east half
# Both ends of the chain then lie at the south edge, next to the scan pins.
proc u_order {insts} {
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Keep a synchronizer first stage off the end of a chain
proc move_end {chain} {
    global first_stage
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} { error "scan stitch: a chain holds first stages only" }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

# Cut the clk flip-flops into vertical stripes of equal count, one chain each
set chains [list [move_end [u_order [dict get $flops pclk]]]]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $flops clk]]
set core_count [llength $by_x]
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain - 1) * $core_count / ($chain_count - 1)}]
    set last [expr {$chain * $core_count / ($chain_count - 1) - 1}]
    lappend chains [move_end [u_order [lrange $by_x $first $last]]]
}

# Stitch each chain from its scan_in port through the inverting outputs to its scan_out port
# The scan_out ports are tied low through a buffer each; that buffer now takes the last flip-flop.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $input_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [net_driver $output_net] kind driver
    if {$kind ne "iterm" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    [[$driver getInst] findITerm A] connect $previous
    set tail [lindex $members end]
    puts [format "scan stitch: chain %2d, %s, %5d flip-flops, ends on %s" $chain \
        [dict get $domain_of [[lindex $members 0] getName]] [llength $members] [$tail getName]]
}

# Remove the tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

save_stage scan_stitch
puts "scan stitch: saved"
