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
set overflow [global_route_overflow route -allow_congestion -congestion_iterations $route_iterations \
  -congestion_report_file $reports/route_congestion_first.rpt]
puts "route: first global route overflow $overflow"

# Repair slew, load and fanout on the global routes, the test controls freed as in placement.
# Keep a margin on slew, since the routed wires of long nets such as scan_en come out longer.
set test_controls [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls

# Repair setup and hold, then route again around the changes
repair_timing -setup -setup_margin $setup_margin
repair_hold route -global_routing

# Repair the slew of the new hold cells, and buffer again any port that the repairs left bare
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls
buffer_bare_ports
detailed_placement
set overflow [global_route_overflow route -allow_congestion -congestion_iterations $route_iterations \
  -congestion_report_file $reports/route_congestion.rpt]
puts "route: global route overflow $overflow"
write_guides $layout_dir/5_1_grt.guide

# Check antennas; the kit's LEF has no antenna rules, so a count above 0 is a fault of the flow
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: antenna violations $antennas"

# Route in detail on the signal layers; the reserved M7 tracks carry obstructions from the floorplan
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Repair hold again on the extracted wires, where the gated branches of the tree come out later than
# on the global routes. Only the nets of new, resized or moved cells lose their wires and are routed again.
read_extracted $layout_dir/5_route_eco.spef
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_hold route_eco

# Take out the hold cells of earlier repairs on paths within 30 ps of setup, where the extracted wires leave
# their hold slack to spare. Hold repair on the estimates padded some port paths by 50 ps more than they need;
# the paths from rdreq_valid to the request registers' enables then ended 14 ps better (runs record closure-05).
set unpad_hold_margin 10
set unpad_setup_margin 30
set candidates {}
foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -slack_max $unpad_setup_margin -group_path_count 100 \
  -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [$pin instance]]
      if {[string match hold* $name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }
}
set rerouted [dict create]
set unpadded 0
foreach name $candidates {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
  if {[get_property $output slack_min] - $delay < $unpad_hold_margin} {
    continue
  }
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
  remove_buffers [get_cells $name]
  incr unpadded
}
puts "route: $unpadded hold cells taken off paths that miss setup"

# Repair setup on the extracted wires, then hold once more, since resized cells can break it
repair_timing -setup -setup_margin $setup_margin
repair_hold route_eco

# Resize the cells of paths that still end within the final margin, and only those: the repair above
# weighs every cell's area against the period and leaves port paths into the wave map a few ps above
# 0, under the project's own goal (runs record closure-07)
repair_timing -setup -setup_margin $final_setup_margin {*}$setup_repair_options
repair_hold route_eco
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route: [dict size $rerouted] nets routed again after the hold repair on extracted wires"
set overflow [global_route_overflow route -end_incremental]
puts "route: incremental global route overflow $overflow"
detailed_route -output_drc $reports/route_drc_eco.rpt -bottom_routing_layer [lindex $signal_layers 0] \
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
puts "route: ports without a buffer [llength [unbuffered_ports]]"
