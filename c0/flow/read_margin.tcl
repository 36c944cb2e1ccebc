# Setup margin behind the SRAMs

# Hold a setup margin at every register that takes write-band read data
# The macros have a typical view only, derated by 10 % at SS, while the logic behind them slows by a
# third from TT to SS. Without a margin, repair took the bank multiplexers as met at +31 ps and left
# them small, although their wires cross the write band twice. READ_MARGIN comes from the make file and
# goes on top of the constraints' 20 ps of uncertainty.
set read_margin $::env(READ_MARGIN)
if {![string is double -strict $read_margin] || $read_margin < 0} { error "read margin: '$read_margin' is no margin" }
set read_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64" u_write_band/*] \
    -filter "name =~ rd_out*"]
set read_clocks {}
foreach path [find_timing_paths -path_delay max -through $read_data -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet -of_objects [[get_property $path endpoint] instance] -filter "name == CLK"]
    if {$clock_pin ne ""} { lappend read_clocks $clock_pin }
}
set read_clocks [lsort -unique $read_clocks]
if {![llength $read_clocks]} { error "read margin: no register takes SRAM read data" }
set_clock_uncertainty -setup [expr {20 + $read_margin}] $read_clocks
puts "read margin: [llength $read_clocks] registers behind the SRAMs keep $read_margin ps of setup margin"
