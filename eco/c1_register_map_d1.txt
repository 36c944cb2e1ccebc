# D1 register map for the equivalence check
# Each line gives an instance of the D1 layout and the register of the C1 synthesis that it holds, with
# the same polarity, as in C1's map.

# CONFIG.FREEZE_OFF, on a spare pclk flip-flop
spare_004_sdfhx1_0  u_apb_registers/config_freeze_off$_DFF_P_

# The admission's pending and applied bit, on spare clk flip-flops
spare_041_sdfhx1_0  u_admission/pending_freeze$_DFFE_PP_
spare_041_sdfhx1_1  u_admission/freeze_off$_DFFE_PP_
