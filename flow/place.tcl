# Placement

set previous_stage 2_pdn
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
set reports $layout_dir/reports
file mkdir $reports

# Fence the retire unit's registers that take wave_ready and retire_wave between the launch slice and the
# east-edge ports, so that they meet the ports' budgets. With only wire length to go by, the placer drew
# them half-way to the slot allocator (runs record closure-07). The register copy of the slots and the
# release registers stay free to sit between the fence and the allocator.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pin_ys {}
foreach port [get_ports {wave_ready retire_*}] {
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
lassign $retire_fence_size fence_width fence_height
set fence_x [expr {$die_east - $retire_fence_east - $fence_width / 2}]
set fence_y [expr {$pin_y - $fence_height / 2}]
set fence [odb::dbRegion_create $block retire_fence]
odb::dbBox_create $fence [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($fence_y + $fence_height) * $dbu)}]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp $retire_fence_cells [$inst getName]]} {
    $fence addInst $inst
    incr fenced
  }
}
puts [format "place: %d retire registers fenced at %.1f %.1f, %.1f x %.1f um" $fenced $fence_x $fence_y $fence_width $fence_height]

# Place once for wire length, to order the chains
global_placement -density $place_density
scan_stitch $layout_dir/3_place_chains.txt

# Place again for timing, with the chains in. Make room where the global routes' demand is high, up to
# the share of capacity that the routability target names: the clock tree and hold repair still to come
# add their wires where the routes are fullest (runs record closure-04).
global_placement -timing_driven -incremental -density $place_density -routability_driven \
  -routability_target_rc_metric $routability_target

# Buffer every port, and repair slew, load and fanout.
# Free the test controls from their case analysis meanwhile, since both steps leave held nets as they are.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -buffer_cell $port_buffer_cell
buffer_bare_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
repair_tie_fanout -separation 1 $tie_low/L
repair_tie_fanout -separation 1 $tie_high/H
detailed_placement

set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts "place: scan_en drives [llength [get_pins -of_objects $scan_enable -filter direction==input]] pins"
puts "place: ports without a buffer: [unbuffered_ports]"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Check legality, and count the faults if there are any
set violations 0
if {[catch {check_placement -report_file_name $reports/place_violations.rpt}]} {
  set stream [open $reports/place_violations.rpt]
  set violations [expr {max(1, [llength [split [string trim [read $stream]] \n]])}]
  close $stream
}
puts "place: placement violations $violations"

# Save the placement
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# Report timing, area and routing demand
estimate_parasitics -placement
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
puts "place: setup worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "place: hold worst slack [format %.1f [sta::worst_slack -min]] ps"
report_wns
report_tns
report_design_area
report_cell_usage -verbose > $reports/place_cells.rpt

# Count cells by threshold voltage, taps left out
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "place: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $logic \
  [expr {100.0 * [dict get $flavours SL] / $logic}] [expr {100.0 * [dict get $flavours L] / $logic}] \
  [expr {100.0 * [dict get $flavours R] / $logic}]]

# Route globally to read the overflow, which the congestion table's last column totals
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
}
puts $route_log
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow eq ""} {
  error "place: no congestion table in the global route's report"
}
puts "place: global route overflow $overflow"
if {$violations} {
  error "place: $violations placement violations"
}
