# Timing figures by corner

# Print the worst and total slack of one check at each corner, then the stage's summary lines
proc corner_slacks {stage reports} {
  set figures [dict create]
  foreach {corner code} $::corners {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable ends {
        report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 \
          -endpoint_path_count 1 -format end -digits 2
      }
      set worst ""
      set total 0.0
      foreach line [split $ends \n] {
        if {[regexp {\s(-?[\d.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
          set total [expr {$total + $slack}]
        }
      }
      with_output_to_variable path {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -digits 2 -format end
      }
      foreach line [split $path \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        error "$stage: no $check path at the $corner corner"
      }
      dict set figures $corner $check [list $worst $total]
      puts [format "%s: %s corner %s worst %.1f ps, total %.1f ps" $stage $corner $check $worst $total]
    }
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} \
      -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/${stage}_hold_$corner.rpt
  }

  # Take the worse corner of each check
  set setup_worst ""
  set hold_worst ""
  dict for {corner checks} $figures {
    lassign [dict get $checks setup] worst total
    if {$setup_worst eq "" || $worst < $setup_worst} {
      set setup_worst $worst
      set setup_total $total
    }
    set hold_worst [expr {$hold_worst eq "" ? [lindex [dict get $checks hold] 0] \
      : min($hold_worst, [lindex [dict get $checks hold] 0])}]
  }
  puts [format "%s: setup worst slack %.1f ps, total %.1f ps" $stage $setup_worst $setup_total]
  puts [format "%s: hold worst slack %.1f ps" $stage $hold_worst]
  return $figures
}

# Count the cells that check_placement reports, or 0 when it passes
proc placement_violations {file} {
  if {![catch {check_placement -report_file_name $file}]} {
    return 0
  }
  set stream [open $file]
  set count [llength [split [string trim [read $stream]] \n]]
  close $stream
  return [expr {max(1, $count)}]
}

# Write skew and latency of every clock at each corner
proc clock_reports {file} {
  set stream [open $file w]
  foreach {corner code} $::corners {
    puts $stream "corner $corner"
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    puts $stream $skew
    puts $stream $latency
  }
  close $stream
}

# Count signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Extract the routed wires once and read them at each corner, since the kit has one set of rules
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach {corner code} $::corners {
    read_spef -corner $corner $spef
    if {[info exists ::shift_mode_read]} {
      read_spef -corner shift_$corner $spef
    }
  }
}

# Route globally and return the overflow, which the congestion table's last column totals
proc global_route_overflow {stage args} {
  with_output_to_variable route_log {
    global_route -verbose {*}$args
  }
  puts $route_log
  set overflow ""
  foreach line [split $route_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  if {$overflow eq ""} {
    error "$stage: no congestion table in the global route's report"
  }
  return $overflow
}

# List the ports whose net reaches anything but a single buffer; unread inputs reach nothing and pass
proc unbuffered_ports {} {
  set faults {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0 && [$port getIoType] eq "INPUT"} {
      continue
    }
    set buffered 0
    if {[llength $pins] == 1 && [llength [$net getBTerms]] == 1} {
      set master [[[[lindex $pins 0] getInst] getMaster] getName]
      set buffered [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
    }
    if {!$buffered} {
      lappend faults [$port getName]
    }
  }
  return $faults
}

# Buffer each port that the repairs left bare, clocks aside
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [unbuffered_ports] {
    if {$name ni $::clock_ports} {
      set net [[$block findBTerm $name] getNet]
      insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "ports: $count bare ports buffered"
}

# Count the buffers that hold repair has inserted, by the name that it gives them
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
