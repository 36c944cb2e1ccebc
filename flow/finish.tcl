# Fill and final views

source flow/setup.tcl
read_stage eco
file mkdir $build/final

# Fill the gaps in the rows with plain fillers
# Decap cells carry M1 shapes of their own, which can come too close to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Count the cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[$master isFiller]} {
        dict incr counts fillers
    } else {
        dict incr counts cells
    }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts macros] macros, [dict get $counts taps] taps, [dict get $counts fillers] fillers"

# Write the views, the netlist without fillers and taps
save_stage final
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $build/final/vct.v
puts "finish: saved"
