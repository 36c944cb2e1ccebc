# Port register clocks

# Clock late the input-port registers that miss setup
# Port budgets count from a register clocked at the mean arrival, taken late, while a capture register
# is taken early, so the on-chip variation of both latencies comes off the input path. A buffer ahead
# of the clock pin moves such a register about 15 ps later. It is added where the register misses
# setup from a port, stays within 24 ps of the register mean after the move (the Floorplan section
# holds port registers within 30 ps), the paths that it launches keep 30 ps in hand, and its hold at
# FF keeps port_clock_hold ps, which the stepping's ECO script sets. A register that needs hold delay on
# its port path gains nothing from the move, because hold repair then delays the port net for its
# siblings too.

# Take the register that the port budgets count from, whose clock is nearest the register mean
set mean [get_property [lindex [at_mean_arrival clk] end] arrival_max_rise]
set port_registers {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max 8 -group_path_count 1000 -endpoint_path_count 1] {
    set register [get_property [get_property $path endpoint] instance]
    if {$register eq "" || [lsearch -exact $port_registers $register] >= 0} continue
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {$clock_pin eq ""} continue
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    set launch_slack [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
    set hold_slack [get_property [get_property $path endpoint] slack_min]
    puts [format "port clocks: %s %+.1f ps from the mean, %.1f ps of setup, %.1f ps on its launches, %.1f ps of hold" \
        [get_full_name $register] $offset [get_property $path slack] $launch_slack $hold_slack]
    if {$offset > 8 || $launch_slack < 30 || $hold_slack < $port_clock_hold} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name port_clock -net_name port_clock
    lappend port_registers $register
}
puts "port clocks: [llength $port_registers] registers clocked later"
