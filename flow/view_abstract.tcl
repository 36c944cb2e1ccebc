# Abstract and netlists of the finished layout

source flow/view_setup.tcl
read_db $::env(VIEW_INPUT)/vct.odb

# Obstruct every layer that the block uses over the whole die
# The top uses only M8 and M9 over the block, so its router needs no detail below them.
write_abstract_lef -bloat_occupied_layers $view_dir/vct.lef

# Write the netlists without fill and taps, one with the supply pins
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_cells $view_dir/vct.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $view_dir/vct.pg.v
puts "views: abstract and netlists written"
