# Timing model of one corner

source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(VIEW_INPUT)/vct.odb
read_spef $view_dir/vct_$corner.spef

# Read the functional constraints without the outside drivers
# A driving cell on the clock ports would be counted into every arc of the model.
file mkdir $view_dir/work
set model_sdc $view_dir/work/vct_func_${corner}_model.sdc
set source [open $view_dir/vct_func_$corner.sdc]
set target [open $model_sdc w]
set dropped 0
foreach line [split [read -nonewline $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        puts $target $line
    }
}
close $source
close $target
puts "views: $dropped driving cell lines left out of $model_sdc"
read_sdc $model_sdc

# Write the block as one cell
write_timing_model -library_name vct_$corner -cell_name vct $view_dir/vct_$corner.lib
puts "views: timing model for $corner written"
