# Scan netlist and chain table
# Run from the project root: SCAN_DEF=build/vct/place/vct.def SCAN_DIR=DIR openroad -exit -no_splash scripts/scan_netlist.tcl
# Writes DIR/vct.v and DIR/chains.tsv (chain, flip-flops, inversions, first and last flip-flop).

set chain_count 16

foreach name {SCAN_DEF SCAN_DIR} {
    if {![info exists ::env($name)]} {
        puts "scan netlist: FAIL  $name is not set"
        exit 1
    }
}
set def $::env(SCAN_DEF)
set out $::env(SCAN_DIR)
if {![file exists $def]} {
    puts "scan netlist: FAIL  no DEF at $def"
    exit 1
}
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def
puts "scan netlist: read $def"

set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs and ports that it feeds
# Each load comes back with the number of inverters passed on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match spare_* [$inst getName]]} {
                set step [expr {[string match *INV* $master] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in port, as the stitcher connected it, to its scan_out port
# A chain must pass one scan input at a time and end on its own port; anything else stops the check.
set table [open $out/chains.tsv w]
set seen {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "scan netlist: FAIL  no net on scan_in\[$chain\]"
        exit 1
    }
    set net [$bterm getNet]
    set members {}
    set inversions 0
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -exact -all -inline -index 0 $loads flop]
        set ports [lsearch -exact -all -inline -index 0 $loads port]
        set ending [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
        if {[llength $flops] == 0 && [llength $ending]} {
            incr inversions [lindex $ending 2]
            break
        }
        if {[llength $flops] != 1} {
            set where [expr {[llength $members] ? "after [lindex $members end]" : "at scan_in\[$chain\]"}]
            puts "scan netlist: FAIL  chain $chain $where feeds [llength $flops] scan inputs and [llength $ports] ports ([lmap load $ports { lindex $load 1 }])"
            exit 1
        }
        lassign [lindex $flops 0] kind inst path_inversions
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            puts "scan netlist: FAIL  chain $chain passes $name twice or shares it with chain [dict get $seen $name]"
            exit 1
        }
        dict set seen $name $chain
        lappend members $name
        incr inversions [expr {$path_inversions + 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "scan netlist: FAIL  chain $chain stops at $name, whose QN is open"
            exit 1
        }
    }
    if {![llength $members]} {
        puts "scan netlist: FAIL  chain $chain holds no flip-flop"
        exit 1
    }
    set ends [lmap name [list [lindex $members 0] [lindex $members end]] { string map {\\ {}} $name }]
    puts $table [join [list $chain [llength $members] $inversions {*}$ends] \t]
    puts [format "scan netlist: chain %2d, %5d flip-flops, %5d inversions" $chain [llength $members] $inversions]
    incr total [llength $members]
}
close $table
puts "scan netlist: $total flip-flops on $chain_count chains"

# Write the netlist for the simulation
write_verilog $out/vct.v
puts "scan netlist: wrote $out/vct.v and $out/chains.tsv"
