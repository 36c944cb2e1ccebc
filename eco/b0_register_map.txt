# B0 register map for the equivalence check
# Each line gives an instance of the B0 layout and the register of the B0 synthesis that it holds.

# STATUS.FROZEN, on a spare flip-flop
# The spare SDFHx1 takes the next state on D and gives the complement on QN, as the synthesized DFFHQNx1
# does, so the pair has the same polarity.
spare_010_sdfhx1_0  u_status_registers/status[2]$_DFF_P_

# APB request kind, bit 1
# The B0 synthesis names this register as a flip-flop with a synchronous reset, and the A0 synthesis that
# the layout comes from named it as a plain one, although the RTL of the register is the same in both.
u_apb_registers/request_kind[1]$_DFF_P_  u_apb_registers/request_kind[1]$_SDFF_PP0_
