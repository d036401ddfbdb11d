# Timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(WPK_VIEW_CORNER)
set view_sdc $::env(WPK_VIEW_SDC)

# Load this corner alone, since a second one leaks its clock-to-output into the model
define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $file
}
read_db $layout_dir/6_final.odb

# Time the built tree with the constraints that have no driving cells
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extract the routed wires and write them with the model
file mkdir $views_dir
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef -corner $corner $views_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "timing model: wrote $views_dir/${design}_$corner.lib and its SPEF"
