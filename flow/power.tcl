# Power recovery on the routed design: cells with setup slack to spare take a higher threshold voltage.
# A cell and its twins of the other thresholds share one footprint and one set of pin shapes, so the
# swap needs no placement and no routing. Cells with a pin on a clock net keep theirs, so the tree and
# its arrivals stay as built.

set ::clock_tree_built 1
set previous_stage 5_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $layout_dir/reports
file mkdir $reports

# Time both modes at both corners on the extracted wires
read_shift_mode
read_extracted $layout_dir/5_2_power.spef

# Master of the same cell at threshold to, or "" where the kit has none
proc vt_twin {master from to} {
  if {![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} {
    return ""
  }
  set twin [$::db findMaster $stem$to]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst setup slack through the cell's outputs in ps, or "" where no output is timed
proc cell_slack {inst} {
  set worst ""
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that may swap: core cells with a signal output and no pin on a clock net
proc swap_candidates {from} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output 0
    set clocked 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$pin isOutputSignal] && $net ne "NULL"} {
        set output 1
      }
    }
    if {$output && !$clocked && [vt_twin [[$inst getMaster] getName] $from $::vt_swap_to($from)] ne ""} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Instances of the dictionary swapped that stand on a path
proc swapped_on_path {path_end swapped} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $swapped $name] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Drivers of the nets whose pins break a slew or capacitance limit
proc limit_drivers {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set names {}
  foreach line [split $text \n] {
    set name [lindex $line 0]
    if {$name eq "" || [catch {set pin [get_pins -quiet $name]}] || $pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend names [get_full_name [$driver instance]]
    }
  }
  return [lsort -unique $names]
}

proc set_master {name master} {
  [$::block findInst $name] swapMaster $master
}

proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_state {label} {
  set line "power: $label"
  foreach scene {slow fast shift_slow shift_fast} {
    append line [format ", %s setup %.1f hold %.1f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
  puts "$line, slew and capacitance violations [limit_count]"
}

report_state "before"
set limits_before [limit_count]
set hold_before [sta::worst_slack -min]

# Each step takes the cells of one threshold to the next higher, those with the most slack first, in
# batches. After each batch, a swapped cell on a path below the floor, or driving a net that breaks a
# limit which held before, takes its master back; timing is then read again until nothing is left to undo.
set swapped_total 0
foreach {from to} $vt_swap_steps {
  set ::vt_swap_to($from) $to
  set ranked {}
  foreach name [swap_candidates $from] {
    set slack [cell_slack [$block findInst $name]]
    if {$slack eq ""} {
      set slack 1e6
    }
    if {$slack >= $vt_swap_setup_floor + $vt_swap_guard} {
      lappend ranked [list $name $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  puts "power: $from to $to, [llength $ranked] cells with [expr {$vt_swap_setup_floor + $vt_swap_guard}] ps or more"
  set kept 0
  for {set first 0} {$first < [llength $ranked]} {incr first $vt_swap_batch} {
    set swapped [dict create]
    foreach item [lrange $ranked $first [expr {$first + $vt_swap_batch - 1}]] {
      set name [lindex $item 0]
      set master [[$block findInst $name] getMaster]
      dict set swapped $name $master
      set_master $name [vt_twin [$master getName] $from $to]
    }
    set undone 0
    while 1 {
      set back {}
      foreach path_end [find_timing_paths -path_delay max -slack_max $vt_swap_setup_floor -group_path_count 100000 \
          -endpoint_path_count 1] {
        lappend back {*}[swapped_on_path $path_end $swapped]
      }
      if {[limit_count] > $limits_before} {
        foreach name [limit_drivers] {
          if {[dict exists $swapped $name]} {
            lappend back $name
          }
        }
      }
      set back [lsort -unique $back]
      if {![llength $back]} {
        break
      }
      foreach name $back {
        set_master $name [dict get $swapped $name]
        dict unset swapped $name
        incr undone
      }
    }
    incr kept [dict size $swapped]
    puts [format "power: batch from %d, %d swapped, %d taken back, worst setup %.1f ps" $first [dict size $swapped] \
      $undone [sta::worst_slack -max]]
  }
  incr swapped_total $kept
  report_state "after $from to $to, $kept cells swapped"
}

# Hold only gains from slower cells, but a lighter load speeds the cell before: fail on any loss below the margin
set hold_after [sta::worst_slack -min]
if {$hold_after < min($hold_before, $hold_margin)} {
  error [format "power: hold worst %.1f ps after the swap, %.1f ps before" $hold_after $hold_before]
}
if {[limit_count] > $limits_before} {
  error "power: [limit_count] slew and capacitance violations after the swap, $limits_before before"
}
puts "power: $swapped_total cells swapped"

write_db $layout_dir/5_2_power.odb
corner_slacks power $reports
