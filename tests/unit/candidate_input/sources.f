-Werror=width-trunc
vct_reset_synchronizer.v
vct_synchronizer.v
vct_status_registers.v
vct_admission.v
vct_candidate_input.v
vct_candidate_input_mutant.v
lost_ready_miter.sv
