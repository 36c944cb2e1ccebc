# Read-back of the abstract and the timing model of one corner
# Run from the project root: VIEW_DIR=DIR CHECK_CORNER=ss CHECK_WRAPPER=FILE openroad -exit -no_splash scripts/check_view_model.tcl

source flow/view_setup.tcl
set corner $::env(CHECK_CORNER)
set lef $view_dir/vct.lef
set model $view_dir/vct_$corner.lib
set wrapper $::env(CHECK_WRAPPER)
set label "check views: model $corner"
set failures 0

proc fail {message} {
    global label failures
    puts "$label: FAIL  $message"
    incr failures
}

foreach file [list $lef $model $wrapper] {
    if {![file exists $file]} {
        puts "$label: FAIL  no file $file"
        exit 1
    }
}

# Read the abstract and the model; the shell reports every warning between these two lines
puts "$label: reading $lef and $model"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty $model
read_verilog $wrapper
link_design vct_wrapper
puts "$label: linked"

# Check the abstract's pins against the wrapper's ports
set master [[ord::get_db] findMaster vct]
if {$master eq "NULL"} {
    puts "$label: FAIL  no macro vct in $lef"
    exit 1
}
set pins {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort -unique $layers]]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [dict get {input INPUT output OUTPUT} [get_property $port direction]]
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in $lef"
        continue
    }
    lassign [dict get $pins $name] type io layers
    if {$io ne $direction || $type ni {SIGNAL CLOCK}} {
        fail "pin $name is a $type $io in $lef, where the netlist has an $direction"
    }
}
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply]} {
        fail "no supply pin $supply in $lef"
        continue
    }
    lassign [dict get $pins $supply] sig_type io layers
    if {$sig_type ne $type || $layers ne "M7"} {
        fail "supply pin $supply is a $sig_type on $layers, where a $type pin on M7 is expected"
    }
}
set signal_pins [expr {[dict size $pins] - 2}]
if {$signal_pins != [llength [get_ports *]]} {
    fail "$lef has $signal_pins signal pins for [llength [get_ports *]] ports"
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructions} { fail "$lef has no obstruction on $layer" }
}
puts "$label: $lef has [dict size $pins] pins and obstructions on $obstructions"

# Check that every port reaches a pin of the model with its direction
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_vct/$name]
    if {$pin eq ""} {
        fail "the model has no pin $name"
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
        fail "model pin $name is an [get_property $pin direction]"
    }
}

# Time the model with the functional clocks at its pins
# The model holds the block's clock tree delays, which count only on propagated clocks.
create_clock -name clk -period 667 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports candidate_valid]
set_output_delay 0 -clock clk [get_ports candidate_ready]
set_load 5 [get_ports candidate_ready]

# Note the model's clock to output delay and its input checks, which the shell compares across corners
set path [find_timing_paths -path_delay max -to [get_ports candidate_ready]]
set output_delay [expr {$path eq "" ? "" : [get_property [lindex [get_property $path points] end] arrival]}]
set path [find_timing_paths -path_delay max -from [get_ports candidate_valid]]
set setup [expr {$path eq "" ? "" : 667 - [get_property $path slack]}]
set path [find_timing_paths -path_delay min -from [get_ports candidate_valid]]
set hold [expr {$path eq "" ? "" : -[get_property $path slack]}]
if {$output_delay eq "" || $setup eq "" || $hold eq ""} {
    fail "the model has no clocked arc at candidate_ready or candidate_valid"
} else {
    puts [format "%s: clk to candidate_ready %.2f ps, candidate_valid setup %.2f ps and hold %.2f ps" \
        $label $output_delay $setup $hold]
    puts [format "model %s %.3f" $corner $output_delay]
}

if {$failures} {
    puts "$label: FAIL  $failures problems"
    exit 1
}
puts "$label: PASS"
