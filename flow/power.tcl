# Threshold swaps on the routed design: cells with setup slack to spare take a higher threshold voltage, then
# cells on the paths that end closest to the clock take a lower one.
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

# A cell may swap if it is a core cell with a signal output, a twin at threshold to, and no pin on a clock net,
# or, where registers are asked for, a register whose clock input alone is on one
proc swappable {inst from to {registers 0}} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set output 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && (!$registers || ![$master isSequential] || [$pin isOutputSignal])} {
      return 0
    }
    if {[$pin isOutputSignal]} {
      set output 1
    }
  }
  return [expr {$output && [vt_twin [$master getName] $from $to] ne ""}]
}

proc swap_candidates {from} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[swappable $inst $from $::vt_swap_to($from)]} {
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

# Worst hold slack through the cell's signal pins in ps, at any corner and mode
proc cell_hold {name} {
  set worst 1e6
  foreach pin [[$::block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set slack [get_property [get_pins $name/[[$pin getMTerm] getName]] slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup slack of the worst path to an endpoint, and the instances on it from end to start
proc end_path {end} {
  set path_end [lindex [find_timing_paths -to $end -path_delay max] 0]
  set names {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  list [get_property $path_end slack] $names
}

# Setup recovery after the power recovery: the cells of each path below the floor, worst path first, take
# the next lower threshold one at a time until the path reaches the floor. A cell whose pins then see a hold
# slack below the margin takes its master back. Hold cells cost about 2.6 times their fast-corner delay at
# the slow corner in RVT and less at the lower thresholds, so a port path into the wave map gains 3 to 4 ps
# of setup for each ps of hold (runs record closure-08). Registers may swap too: their clock pins differ by
# 3% in capacitance between thresholds, which moves no arrival measurably.
set setup_hold_before [sta::worst_slack -min]
set recovered 0
foreach {from to} $vt_setup_steps {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $vt_setup_floor -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend ends [get_full_name [lindex [[$path_end path] pins] 0]]
  }
  set kept 0
  set undone 0
  set tried [dict create]
  foreach end $ends {
    lassign [end_path $end] slack names
    foreach name $names {
      if {$slack >= $vt_setup_floor} {
        break
      }
      set inst [$block findInst $name]
      if {[dict exists $tried $name] || ![swappable $inst $from $to 1]} {
        continue
      }
      dict set tried $name 1
      set master [$inst getMaster]
      set_master $name [vt_twin [$master getName] $from $to]
      if {[cell_hold $name] < $hold_margin} {
        set_master $name $master
        incr undone
        continue
      }
      incr kept
      lassign [end_path $end] slack
    }
  }
  incr recovered $kept
  report_state "setup recovery $from to $to on [llength $ends] endpoints below $vt_setup_floor ps, $kept cells swapped, $undone taken back"
}
if {[sta::worst_slack -min] < min($setup_hold_before, $hold_margin)} {
  error [format "power: hold worst %.1f ps after the setup recovery" [sta::worst_slack -min]]
}
if {[limit_count] > $limits_before} {
  error "power: [limit_count] slew and capacitance violations after the setup recovery, $limits_before before"
}
puts "power: $recovered cells swapped for setup"

write_db $layout_dir/5_2_power.odb
corner_slacks power $reports
