# Clock tree

set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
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

# Spread the clock gates before the tree is built, and fix them there. A free gate goes to the centre
# of its registers, and the centres of the context array's position gates coincide, since each gate's
# registers span the array's bit slices: 88 gates then stood in 20 by 10 um, and their root nets
# crowded the routes around them (runs record closure-04). Each gate takes the free square nearest
# that centre, the gates with most registers first; squares over an SRAM and its halo are not free.
proc spread_clock_gates {block side} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [[$output getNet] getITerms] {
      if {[$pin isInputSignal]} {
        set box [[$pin getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      lappend gates [list $inst $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }
  }
  set taken [dict create]
  set total 0.0
  foreach gate [lsort -integer -decreasing -index 1 $gates] {
    lassign $gate inst count centre_x centre_y
    set column [expr {round($centre_x / $side)}]
    set row [expr {round($centre_y / $side)}]
    set best {}
    set best_distance 0.0
    # Search rings of squares outwards until one holds a free square
    for {set ring 0} {$ring <= 40 && $best eq {}} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {[dict exists $taken $i,$j]} {
            continue
          }
          set x [expr {round($i * $side * $dbu)}]
          set y [expr {round($j * $side * $dbu)}]
          if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
            continue
          }
          set over_macro 0
          foreach box $macros {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set over_macro 1
              break
            }
          }
          if {$over_macro} {
            continue
          }
          set distance [expr {hypot($i * $side - $centre_x, $j * $side - $centre_y)}]
          if {$best eq {} || $distance < $best_distance} {
            set best [list $i $j $x $y]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq {}} {
      error "cts: no free square for clock gate [$inst getName]"
    }
    lassign $best i j x y
    dict set taken $i,$j 1
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set total [expr {$total + $best_distance}]
  }
  detailed_placement
  foreach gate $gates {
    [lindex $gate 0] setPlacementStatus FIRM
  }
  puts [format "cts: %d clock gates spread one to a %.1f um square, %.1f um from their registers' centre on average" \
    [llength $gates] $side [expr {$total / max(1, [llength $gates])}]]
}
spread_clock_gates $block $gate_slot

# Build the tree below the trunk and behind the clock gates, balanced as one
clock_tree_synthesis -buf_list $tree_cells -root_buf $trunk_cell -max_skew $tree_max_skew -max_slew $tree_max_slew

# Order the core clock's chains along the tree, so that each shift stays between close branches
file copy -force $layout_dir/3_place_chains.txt $layout_dir/scan_chains.txt
scan_order_by_tree $layout_dir/scan_chains.txt $scan_tree_levels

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

# Repair slew and load on the chains' new links, some of which now cross the block
repair_design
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
puts "cts: hold buffers [hold_buffer_count]"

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
