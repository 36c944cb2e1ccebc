# SRAM clocks against their window, on the extracted wires

# The SRAM clocks section of the Tracker specification holds each macro's clock between 5 ps before
# and 30 ps after the mean clock arrival of clk's registers, at SS. The clock-tree stage aims at the
# window with the placement estimate: a macro that comes out early gets a second buffer ahead of its
# own, about 20 ps later. On C0's routed layout of run r45 one such macro came out 30.5 ps after the
# mean on the sign-off's extraction.
#
# A macro that this extraction clocks more than sram_window_late ps after the mean, and whose own
# buffer is driven by a second buffer alone, loses the second buffer: its own buffer takes the clock
# from the second buffer's input net. This is done only where the macro then stays more than
# sram_window_early ps after the mean, by the arrival that the second buffer adds. The stepping's
# ECO script sets both figures, and sources this file on the extracted wires, ahead of its other
# changes and repairs.

# Give the clock pin of each SRAM macro
proc sram_window_pins {} {
    set pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
        lappend pins [get_pins -of_objects $macro -filter "name == clk"]
    }
    return $pins
}

# Give the mean late clock arrival of the registers of clk, the SRAMs aside, in ps
proc sram_window_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Give the buffer or gate instance that drives the net of a pin
proc sram_window_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

# Report the earliest and latest macro clocks against the register mean
proc report_sram_offsets {stage} {
    set mean [sram_window_mean]
    set offsets {}
    foreach pin [sram_window_pins] {
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    puts [format "%s: SRAM clocks from %+.1f to %+.1f ps of the register mean %.1f ps" $stage \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

set block [ord::get_db_block]
set mean [sram_window_mean]
set bypassed 0
foreach pin [sram_window_pins] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $sram_window_late} continue
    set macro [get_full_name [get_property $pin instance]]
    # The macro's clock gate, its own buffer, and the buffer ahead of that
    set gate [sram_window_driver [sta::sta_to_db_pin $pin]]
    set own [sram_window_driver [$gate findITerm CLK]]
    if {$own eq "" || ![string match BUF* [[$own getMaster] getName]]} {
        puts [format "sram window: %s %+.1f ps, its gate is driven by no buffer, left" $macro $offset]
        continue
    }
    set input [$own findITerm A]
    set ahead [sram_window_driver $input]
    if {$ahead eq "" || ![string match BUF* [[$ahead getMaster] getName]] || [llength [[$input getNet] getITerms]] != 2} {
        puts [format "sram window: %s %+.1f ps, its buffer has no buffer of its own ahead, left" $macro $offset]
        continue
    }
    set gain [expr {[get_property [sta::db_to_sta_pin $input] arrival_max_rise] \
        - [get_property [sta::db_to_sta_pin [$ahead findITerm A]] arrival_max_rise]}]
    if {$offset - $gain < $sram_window_early} {
        puts [format "sram window: %s %+.1f ps, would come %+.1f ps without %s, left" $macro $offset \
            [expr {$offset - $gain}] [$ahead getName]]
        continue
    }
    set upper [[$ahead findITerm A] getNet]
    set lower [$input getNet]
    $input disconnect
    $input connect $upper
    set name [$ahead getName]
    odb::dbInst_destroy $ahead
    odb::dbNet_destroy $lower
    incr bypassed
    puts [format "sram window: %s %+.1f ps, %s taken out, about %.1f ps earlier" $macro $offset $name $gain]
}
puts "sram window: $bypassed buffers taken out"
