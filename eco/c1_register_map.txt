# C1 register map for the equivalence check
# Each line gives an instance of the C1 layout and the register of the C1 synthesis that it holds.
# Each spare SDFHx1 takes the next state on D and gives the complement on QN, as the synthesized DFFHQNx1
# does, so each pair has the same polarity.

# CONFIG.FREEZE_OFF, on a spare pclk flip-flop
spare_004_sdfhx1_0  u_apb_registers/config_freeze_off$_DFF_P_

# The admission's pending and applied bit, on spare clk flip-flops
spare_055_sdfhx1_0  u_admission/pending_freeze$_DFFE_PP_
spare_055_sdfhx1_1  u_admission/freeze_off$_DFFE_PP_
