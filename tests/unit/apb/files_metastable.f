tests/unit/apb/metastable/vct_synchronizer.v
tests/unit/apb/metastable/vct_reset_synchronizer.v
rtl/vct_clock_gate.v
rtl/vct_apb_registers.v
rtl/vct_status_registers.v
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/apb/tb_apb_cdc.sv
