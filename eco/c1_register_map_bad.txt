# Wrong C1 register map, for the bad-input run of the equivalence check
# The pending and the applied bit take each other's names.
spare_004_sdfhx1_0  u_apb_registers/config_freeze_off$_DFF_P_
spare_055_sdfhx1_0  u_admission/freeze_off$_DFFE_PP_
spare_055_sdfhx1_1  u_admission/pending_freeze$_DFFE_PP_
