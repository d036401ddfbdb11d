# Final views

set ::clock_tree_built 1
set previous_stage 5_2_power
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports

# Drop the retire fence, which served only placement and the repairs, so the final DEF has no regions
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Write the database, the DEF that sign-off reads, the netlist and the constraints
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
write_sdc $layout_dir/6_final.sdc

# Report timing on extracted wires at both corners
read_extracted $layout_dir/6_final.spef
clock_reports $reports/final_clock.rpt
report_design_area
report_cell_usage -verbose > $reports/final_cells.rpt
corner_slacks final $reports
puts "final: hold buffers [hold_buffer_count]"

# Fail on a port that no buffer stands at
set unbuffered [unbuffered_ports]
puts "final: ports without a buffer [llength $unbuffered]"
if {[llength $unbuffered]} {
  error "final: ports without a buffer: [lrange $unbuffered 0 9]"
}
