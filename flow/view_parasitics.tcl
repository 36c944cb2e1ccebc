# Parasitics of one corner

source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_INPUT)/vct.odb

# Extract with the platform's rules
# ASAP7 has one rule set with one model, so every corner gets the same resistance and capacitance,
# as in sign-off. Only the libraries make the corners differ.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/vct_$corner.spef
puts "views: parasitics for $corner written"
