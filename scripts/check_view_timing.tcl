# Read-back of the netlist, parasitics and constraints of one mode and corner
# Run from the project root: VIEW_DIR=DIR CHECK_MODE=func CHECK_CORNER=ss CHECK_LIBERTY=DIR openroad -exit -no_splash scripts/check_view_timing.tcl

source flow/view_setup.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $view_dir/vct.v
set spef $view_dir/vct_$corner.spef
set sdc $view_dir/vct_${mode}_$corner.sdc
set label "check views: $mode $corner"
set failures 0

proc fail {message} {
    global label failures
    puts "$label: FAIL  $message"
    incr failures
}

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        puts "$label: FAIL  no file $file"
        exit 1
    }
}

# Read the kit views and the netlist
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_corner_libraries $corner $::env(CHECK_LIBERTY)
puts "$label: reading $netlist ([clock format [clock seconds] -format %T])"
read_verilog $netlist
link_design vct
puts "$label: linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Read the parasitics and find drivers without them
# A driver whose net has no load has no wire either, so only loaded nets must be annotated.
puts "$label: reading $spef"
read_spef $spef
puts "$label: parasitics read ([clock format [clock seconds] -format %T])"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no count of unannotated drivers in the report"
    set unannotated 0
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
set loadless 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        fail "unannotated driver $name is neither a pin nor a port"
        continue
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} { lappend loaded $name } else { incr loadless }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics, first [lrange $loaded 0 4]"
}
if {$partial > 0} {
    fail "$partial drivers are annotated only in part"
}
puts "$label: $unannotated drivers without parasitics, $loadless of them with no load"

# Read the constraints; the shell reports every warning between these two lines
puts "$label: reading $sdc"
read_sdc $sdc
puts "$label: constraints read ([clock format [clock seconds] -format %T])"

# Compare each clock's stated arrival with the routed tree
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![info exists ::${name}_reference] || ![info exists ::${name}_arrival_late] || ![info exists ::${name}_arrival_early]} {
        fail "$name has no reference register and arrival in $sdc"
        continue
    }
    set pin [set ::${name}_reference]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set stated_late [set ::${name}_arrival_late]
    set stated_early [set ::${name}_arrival_early]
    puts [format "%s: %s reaches %s at %.3f late and %.3f early (stated %.3f and %.3f)" \
        $label $name [get_full_name $pin] $late $early $stated_late $stated_early]
    if {abs($late - $stated_late) > 0.5 || abs($early - $stated_early) > 0.5} {
        fail "$name arrival at its reference register differs from the stated one by more than 0.5 ps"
    }
}

# Time the mode
puts [format "%s: setup slack %.2f ps, hold slack %.2f ps" $label [worst_slack -max] [worst_slack -min]]

if {$failures} {
    puts "$label: FAIL  $failures problems"
    exit 1
}
puts "$label: PASS"
