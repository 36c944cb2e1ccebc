# Wrong B0 register map, for the bad-input run of the equivalence check
# The FROZEN flip-flop takes the name of STATUS.DROPPED beside it, and the DROPPED flip-flop takes FROZEN's.
spare_010_sdfhx1_0                        u_status_registers/status[1]$_DFF_P_
u_status_registers/status[1]$_DFF_P_      u_status_registers/status[2]$_DFF_P_
u_apb_registers/request_kind[1]$_DFF_P_   u_apb_registers/request_kind[1]$_SDFF_PP0_
