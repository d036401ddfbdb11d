# Routing

set ::clock_tree_built 1
set previous_stage 4_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Route globally with the capacity that detailed routing leaves on each layer.
# Give the rounds a count, which turns off the early end of the congestion rounds.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [global_route_overflow route -allow_congestion -congestion_iterations $route_iterations]
puts "route: first global route overflow $overflow"

# Repair setup and hold on the global routes, then route again around the changes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set overflow [global_route_overflow route -allow_congestion -congestion_iterations $route_iterations \
  -congestion_report_file $reports/route_congestion.rpt]
puts "route: global route overflow $overflow"
write_guides $layout_dir/5_1_grt.guide

# Check antennas; the kit's LEF has no antenna rules, so a count above 0 is a fault of the flow
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: antenna violations $antennas"

# Route in detail on M1 to M7; the reserved M7 tracks carry obstructions from the floorplan
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Fill the rows
filler_placement $filler_cells
global_connect

# Count what the router left
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set violations 0
if {[file exists $reports/route_drc_final.rpt]} {
  set stream [open $reports/route_drc_final.rpt]
  set violations [regexp -all -line {violation type} [read $stream]]
  close $stream
}
set unrouted [unrouted_nets]

# Save the routed design before extraction
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def

# Report timing on extracted wires at both corners
read_extracted $layout_dir/5_route.spef
clock_reports $reports/route_clock.rpt
report_design_area
corner_slacks route $reports
puts "route: router violations $violations"
puts "route: unrouted nets $unrouted"
