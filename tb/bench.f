rtl/vct_sram_256x64.v
rtl/vct_clock_gate.v
rtl/vct_synchronizer.v
rtl/vct_reset_synchronizer.v
rtl/vct_tie_low.v
rtl/vct_candidate_input.v
rtl/vct_admission.v
rtl/vct_read_band.v
rtl/vct_window.v
rtl/vct_lane.v
rtl/vct_winner_select.v
rtl/vct_track_update.v
rtl/vct_evaluation.v
rtl/vct_landing_queue.v
rtl/vct_write_band_valid_vector.v
rtl/vct_write_band_output_buffer.v
rtl/vct_write_band.v
rtl/vct_vector_output.v
rtl/vct_apb_registers.v
rtl/vct_status_registers.v
rtl/vct.v
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/vct_tb.sv
