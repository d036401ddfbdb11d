# Power grid

set previous_stage 1_floorplan
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] grid.tcl]

# Check the grid
write_db $layout_dir/2_pdn.odb
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
