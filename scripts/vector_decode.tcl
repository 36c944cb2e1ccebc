# Valid-vector set logic per bank
# Run from the project root with DECODE_NETLIST=FILE (a Verilog netlist of vct) or DECODE_DEF=FILE:
#   openroad -exit -no_splash scripts/vector_decode.tcl
# Fails when a net of one bank's set logic also loads the set logic of another bank, unless every register
# behind it is the core reset (its synchronizer and the ports rst_n and test_mode, which bypasses it) or a
# register of the drain's row-done term, which every bank's clear takes.

set shared_source {^(u_core_reset_synchronizer/|port (rst_n|test_mode)$|u_write_band/(drain_open|drain_reserved\[[0-9]\]|drain_last_column)[$])}
set vector_flop {^u_write_band/bank\[([0-9]+)\]\.u_valid_vector/valid\[[0-9]+\]}
set bank_count 18
set vector_bits 256

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Read the netlist or the layout
if {[info exists ::env(DECODE_NETLIST)]} {
    set source $::env(DECODE_NETLIST)
    if {![file exists $source]} {
        puts "vector decode: FAIL  no netlist at $source"
        exit 1
    }
    read_verilog $source
    link_design vct
} elseif {[info exists ::env(DECODE_DEF)]} {
    set source $::env(DECODE_DEF)
    if {![file exists $source]} {
        puts "vector decode: FAIL  no DEF at $source"
        exit 1
    }
    read_def $source
} else {
    puts "vector decode: FAIL  neither DECODE_NETLIST nor DECODE_DEF is set"
    exit 1
}
puts "vector decode: read $source"
set block [ord::get_db_block]

# Drop the escapes that a Verilog netlist leaves in hierarchical names
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Treat macros, flip-flops, latches and clock gates as the ends of a cone
proc is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Collect each bank's flip-flops and the cells of its set cone
set flops 0
array set flop_count {}
array set cone {}
array set cell_banks {}
array set net_banks {}
foreach inst [$block getInsts] {
    if {![regexp $vector_flop [plain [$inst getName]] -> bank]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    incr flops
    incr flop_count($bank)
    set queue [list [$data getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set key [$net getName]
        if {[info exists seen($bank,$key)]} {
            continue
        }
        set seen($bank,$key) 1
        lappend net_banks($key) $bank
        set driver [driver_of $net]
        if {$driver eq "" || [is_boundary $driver]} {
            continue
        }
        set name [$driver getName]
        if {![info exists cone($bank,$name)]} {
            set cone($bank,$name) 1
            lappend cell_banks($name) $bank
            foreach input [signal_inputs $driver] {
                lappend queue $input
            }
        }
    }
}
if {$flops == 0} {
    puts "vector decode: FAIL  no valid-vector flip-flop found"
    exit 1
}
set expected [expr {$bank_count * $vector_bits}]
if {$flops != $expected || [llength [array names flop_count]] != $bank_count} {
    puts "vector decode: FAIL  found $flops valid-vector flip-flops in [llength [array names flop_count]] banks, expected $expected in $bank_count"
    exit 1
}

# Find the registers and ports behind a net
proc net_sources {net} {
    global sources_of
    set key [$net getName]
    if {[info exists sources_of($key)]} {
        return $sources_of($key)
    }
    set sources_of($key) {}
    set driver [driver_of $net]
    if {$driver eq ""} {
        set found [list "port [plain $key]"]
    } elseif {[is_boundary $driver]} {
        set found [list [plain [$driver getName]]]
    } else {
        set found {}
        foreach input [signal_inputs $driver] {
            lappend found {*}[net_sources $input]
        }
        set found [lsort -unique $found]
    }
    set sources_of($key) $found
    return $found
}

proc allowed {sources} {
    global shared_source
    foreach source $sources {
        if {![regexp $shared_source $source]} {
            return 0
        }
    }
    return [expr {[llength $sources] > 0}]
}

# Count the loads of every cone net and the banks whose set logic it loads
set table {}
set nets 0
set loads 0
set shared {}
set control_nets 0
foreach key [lsort [array names net_banks]] {
    set net [$block findNet $key]
    incr nets
    set banks {}
    set net_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr net_loads
        set name [[$iterm getInst] getName]
        if {[info exists cell_banks($name)]} {
            lappend banks {*}$cell_banks($name)
        }
    }
    incr loads $net_loads
    set banks [lsort -unique -integer $banks]
    lappend table [list [plain $key] $net_loads [join $banks ,]]
    if {[llength $banks] < 2} {
        continue
    }
    set sources [net_sources $net]
    if {[allowed $sources]} {
        incr control_nets
        continue
    }
    lappend shared [list $key $net_loads [llength $banks] [lrange $sources 0 2]]
}
set shared_cells 0
foreach name [array names cell_banks] {
    if {[llength [lsort -unique $cell_banks($name)]] < 2} {
        continue
    }
    set output ""
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output ne "" && [allowed [net_sources $output]]} {
        continue
    }
    incr shared_cells
}

# Write the load count of every cone net when asked
if {[info exists ::env(DECODE_TABLE)]} {
    set file [open $::env(DECODE_TABLE) w]
    puts $file "net\tloads\tbanks"
    foreach row $table {
        puts $file [join $row "\t"]
    }
    close $file
    puts "vector decode: wrote $::env(DECODE_TABLE)"
}

# Report per bank and the shared nets
foreach bank [lsort -integer [array names flop_count]] {
    set cells [llength [array names cone $bank,*]]
    puts [format "vector decode: bank %2d  %3d flip-flops  %4d set-logic cells" $bank $flop_count($bank) $cells]
}
puts "vector decode: $nets nets with $loads loads feed the set logic, $control_nets nets of the reset and the row-done term reach several banks"
foreach entry [lrange [lsort -integer -decreasing -index 2 $shared] 0 9] {
    lassign $entry key net_loads bank_total source
    puts "vector decode: shared net [plain $key], $net_loads loads in $bank_total banks, from [join $source {, }]"
}
puts "figure shared_nets [llength $shared]"
puts "figure shared_cells $shared_cells"
if {[llength $shared] || $shared_cells} {
    puts "vector decode: FAIL  [llength $shared] nets and $shared_cells cells of the set logic reach more than one bank"
    exit 1
}
puts "vector decode: PASS  no set-logic net or cell reaches two banks"
