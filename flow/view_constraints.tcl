# Stand-alone constraints of one mode and corner

source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_corner_libraries $corner
read_db $::env(VIEW_INPUT)/vct.odb
read_spef $view_dir/vct_$corner.spef

# Read the mode's constraints against the routed trees, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Collect the lines of the mode, with each file that it sources from the project in place
proc constraint_lines {file} {
    set handle [open $file]
    set text [read -nonewline $handle]
    close $handle
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            lappend lines {*}[constraint_lines $included]
        } else {
            lappend lines $line
        }
    }
    return $lines
}

# Restate the port budgets against a named register
# The helper that the project's constraints source picks the register whose clock arrival is
# nearest the mean. The register is named here instead, with its arrival at this corner.
set clocks {}
set restated [list \
    "# Tracker constraints, $mode mode at the $corner corner" \
    "# Restated from constraints/$mode.sdc on the routed layout by flow/view_constraints.tcl." \
    "# Port delays count from a named register's clock pin, so the file sources nothing." \
    ""]
foreach line [constraint_lines constraints/$mode.sdc] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "views: $clock has no reference register in $mode at $corner, so its tree is not timed"
        }
        set pin [lindex $words $at+1]
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend restated \
            "${indent}# $clock reaches this register, the one nearest the mean, at these times (ps)" \
            "${indent}set ${clock}_reference \[get_pins {$name}\]" \
            [format "%sset %s_arrival_late %.3f" $indent $clock $late] \
            [format "%sset %s_arrival_early %.3f" $indent $clock $early] \
            "${indent}set $variable \[list -clock $clock -reference_pin \$${clock}_reference\]"
        lappend clocks $clock
        puts [format "views: %s %s %s reaches %s at %.3f late and %.3f early" $mode $corner $clock $name $late $early]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s} $line]} {
        error "views: no stand-alone form for this line of constraints/$mode.sdc: $line"
    }
    lappend restated $line
}
if {![llength $clocks]} {
    error "views: constraints/$mode.sdc sets no port budget against a clock arrival"
}

# Time the routed trees
lappend restated "" "# Routed clock trees" "set_propagated_clock \[all_clocks\]"

set handle [open $view_dir/vct_${mode}_$corner.sdc w]
puts $handle [join $restated \n]
close $handle
puts "views: constraints for $mode at $corner written"
