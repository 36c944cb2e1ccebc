# Tracker constraints shared by the modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The layout's own constraints leave both free (no test_value), so that repair times their trees.
if {$test_value ne ""} {
    # Scan enable and test mode are static in each mode: 0 and 0 in func, 1 and 1 in shift.
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode bypasses the reset synchronizers, so it is held with the scan enable.
    set_case_analysis $test_value [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Candidate interface, west
set candidate_inputs [get_ports {candidate_valid candidate_data[*]}]
set_input_delay {*}$core_outside -max 435 $candidate_inputs
set_input_delay {*}$core_outside -min 0 $candidate_inputs
set_output_delay {*}$core_outside -max 435 [get_ports candidate_ready]
set_output_delay {*}$core_outside -min 0 [get_ports candidate_ready]

# Track streams, north
set track_inputs [get_ports {track_read_valid track_read_data[*] track_write_ready}]
set track_outputs [get_ports {track_read_ready track_write_valid track_write_data[*]}]
set_input_delay {*}$core_outside -max 300 $track_inputs
set_input_delay {*}$core_outside -min 0 $track_inputs
set_output_delay {*}$core_outside -max 300 $track_outputs
set_output_delay {*}$core_outside -min 0 $track_outputs

# Vector stream, east
set_input_delay {*}$core_outside -max 265 [get_ports vector_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vector_ready]
set vector_outputs [get_ports {vector_valid vector_data[*]}]
set_output_delay {*}$core_outside -max 265 $vector_outputs
set_output_delay {*}$core_outside -min 0 $vector_outputs

# APB, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains, south: chain 0 shifts on pclk, chains 1 to 15 on clk
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_port_delay [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -max $scan_port_delay [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[0]}]

# Asynchronous resets
# Both resets are asserted without a clock and pass three synchronizer flops (in test mode the
# synchronizer is bypassed). The bound keeps each within one period of its clock, and they have no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] ;# core reset, one clk period
set_false_path -hold -from [get_ports rst_n] ;# core reset has no hold
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] ;# APB reset, one pclk period
set_false_path -hold -from [get_ports presetn] ;# APB reset has no hold

# Clock domain crossings
# The clocks are asynchronous. Data between them is held while a toggle passes a two-flop
# synchronizer, so each path is bounded by one period of the core clock and has no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# acknowledge and core reset
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# acknowledge and core reset have no hold
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# request and APB reset
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# request and APB reset have no hold
