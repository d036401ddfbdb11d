# Clock tree

set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $layout_dir/reports
file mkdir $reports

# Take the router's own repair settings, if the make include names them
if {[info exists ::env(WPK_CTS_HOOK)] && $::env(WPK_CTS_HOOK) ne ""} {
  source $::env(WPK_CTS_HOOK)
}

# Estimate clock wires on M5, whose resistance is a third of the platform's default
set_wire_rc -clock -layer $clock_wire_layer

# Give each SRAM clock pin a buffer of its own at the pin, wired before the tree is built.
# The builder then balances these buffers against the registers as sinks; with the macros on the
# clock net it would give them a tree of their own, far ahead of their registers.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clk_macro -net_name clk_macro]
  lappend macro_buffers [$block findInst [get_full_name $buffer]]
}
puts "cts: [llength $macro_buffers] SRAM clock buffers at their pins"

# Run a trunk of buffers from the west clock pin to the centre of the block
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set centre_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set trunk_net [$clock_port getNet]
set trunk_cells {}
set stages [expr {int(ceil($centre_x / $trunk_step))}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {$stage == 0 ? 2.0 : $centre_x * $stage / $stages}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$trunk_net getName] -location [list $x $trunk_y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk_cells $inst
  set trunk_net [[$inst findITerm Y] getNet]
}
detailed_placement

# Keep the trunk as built; its last net is left free for the tree
set_dont_touch [get_nets [[$clock_port getNet] getName]]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  if {$net ne $trunk_net} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst $macro_buffers {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
puts "cts: trunk of [llength $trunk_cells] buffers to [format %.1f $centre_x] um, tree from net [$trunk_net getName]"

# Build the tree below the trunk and behind the clock gates, balanced as one
clock_tree_synthesis -buf_list $tree_cells -root_buf $trunk_cell -max_skew $tree_max_skew -max_slew $tree_max_slew

# Give the APB clock a buffer if the builder left its registers on the port
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_direct 0
foreach pin [$apb_net getITerms] {
  if {[[$pin getMTerm] getName] eq "CLK"} {
    incr apb_direct
  }
}
if {$apb_direct} {
  insert_buffer -buffer_cell $apb_clock_cell -net [$apb_net getName] -buffer_name apb_clk_root -net_name apb_clk_root
  puts "cts: apb_clk had no tree, $apb_direct registers now behind one buffer"
}

# Time against the built tree: port budgets now refer to a register's clock pin
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_reports $reports/cts_clock_before_repair.rpt
puts "cts: before repair"
corner_slacks cts_tree $reports

# Repair setup, then hold with a margin at both corners and in both modes.
# Free the delay cells for hold, since scan paths and SRAM inputs need several buffers' delay each.
repair_timing -setup -setup_margin $setup_margin
repair_hold cts -placement
detailed_placement
set violations [placement_violations $reports/cts_violations.rpt]
puts "cts: placement violations $violations"

# Save the tree
write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
write_sdc $layout_dir/4_cts.sdc

# Report timing, the tree and area
estimate_parasitics -placement
clock_reports $reports/cts_clock.rpt
report_design_area
corner_slacks cts $reports
if {$violations} {
  error "cts: $violations placement violations"
}
