# Bus plan

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
foreach {variable name} {database BUS_PLAN_DB spef BUS_PLAN_SPEF table BUS_PLAN_TABLE} {
  if {![info exists ::env($name)]} {
    puts "bus plan: FAILED, $name is not set"
    exit 1
  }
  set $variable $::env($name)
}
set threads [expr {[info exists ::env(BUS_PLAN_THREADS)] ? $::env(BUS_PLAN_THREADS) : 2}]
foreach file [list $database $spef $sdc_file] {
  if {![file exists $file]} {
    puts "bus plan: FAILED, $file is missing"
    exit 1
  }
}

# Read the routed layout at the slow corner
set_thread_count $threads
foreach file [dict get $corner_libs $slow_corner] {
  read_liberty $file
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
}
read_spef $spef

# Read the constraints after the wires, since the port budgets count from the mean
# clock arrival at the registers, which the constraints measure as they are read
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "bus plan: read $database and $spef"

# Report the block's worst path beside the segments
set block_worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
  set slack [get_property $path_end slack]
  if {$block_worst eq "" || $slack < [lindex $block_worst 0]} {
    set block_worst [list $slack [get_full_name [get_property $path_end endpoint]]]
  }
}
puts [format "bus plan: worst setup slack of the block %.1f ps at %s" {*}$block_worst]

# Name one register group in a range of banks
proc banks {first last pattern} {
  set patterns {}
  for {set bank $first} {$bank <= $last} {incr bank} {
    lappend patterns "g_bank\[$bank\].u_bank.$pattern"
  }
  return $patterns
}
set macros [banks 0 7 {g_macro*.u_sram.u_macro}]

# Buses and their segments, by the RTL's register names
# A segment keyed on its start gives one bit per driving register or pin, and one keyed on
# its end one bit per receiving register. Broadcast segments are traced from every start,
# because one trace to each end shows only the worst of the starts that share that end.
set segments [list \
  [list "setup write" "pins to pin register" \
    setup_* {ports in setup_*} \
    u_setup_write.pin_* {cells u_setup_write.pin_* u_setup_write.u_pin_gate.*} start once] \
  [list "setup write" "ready register to pin" \
    u_setup_write.ready {cells u_setup_write.ready*} \
    setup_ready {ports out setup_*} start once] \
  [list "setup write" "pin register to west station" \
    u_setup_write.pin_* {cells u_setup_write.pin_*} \
    u_setup_write.west_* {cells u_setup_write.west_* u_setup_write.u_west_gate.*} start once] \
  [list "setup write" "west station to banks 0-3" \
    u_setup_write.west_* {cells u_setup_write.west_*} \
    {g_bank[0-3].u_bank.buffer_*} [concat cells [banks 0 3 buffer_*] [banks 0 3 u_buffer_gate.*]] start once] \
  [list "setup write" "west station to east station" \
    u_setup_write.west_* {cells u_setup_write.west_*} \
    u_setup_write.east_* {cells u_setup_write.east_* u_setup_write.u_east_gate.*} start once] \
  [list "setup write" "east station to banks 4-7" \
    u_setup_write.east_* {cells u_setup_write.east_*} \
    {g_bank[4-7].u_bank.buffer_*} [concat cells [banks 4 7 buffer_*] [banks 4 7 u_buffer_gate.*]] start once] \
  [list "read address" "read path to banks" \
    {u_read_path.bank_slot*, bank_read*} {cells u_read_path.bank_slot* u_read_path.bank_read*} \
    {g_bank[0-7] SRAMs, read_done} [concat cells $macros [banks 0 7 read_done*]] start each] \
  [list "read data" "banks 0-3 to west station" \
    {g_bank[0-3].u_bank.out_*} [concat cells [banks 0 3 out_*]] \
    u_west_station.out_* {cells u_west_station.out_* u_west_station.u_out_gate.*} end once] \
  [list "read data" "banks 4-7 to east station" \
    {g_bank[4-7].u_bank.out_*} [concat cells [banks 4 7 out_*]] \
    u_east_station.out_* {cells u_east_station.out_* u_east_station.u_out_gate.*} end once] \
  [list "read data" "west station to return register" \
    u_west_station.out_* {cells u_west_station.out_*} \
    u_read_path.rdret_* {cells u_read_path.rdret_*} end once] \
  [list "read data" "east station to return register" \
    u_east_station.out_* {cells u_east_station.out_*} \
    u_read_path.rdret_* {cells u_read_path.rdret_*} end once] \
  [list "read data" "return register to pins" \
    {u_read_path.rdret_*, return_valid} {cells u_read_path.rdret_* u_read_path.return_valid*} \
    rdret_* {ports out rdret_*} start once] \
  [list "launch" "launch queue to launch register" \
    u_front.u_launch_queue.g_entry*.entry_q {cells u_front.u_launch_queue.g_entry*.entry_q*} \
    u_front.u_launch.wave_data_q {cells u_front.u_launch.wave_data_q*} end once] \
  [list "launch" "launch register to port slice" \
    u_front.u_launch.wave_* {cells u_front.u_launch.wave_*} \
    {u_front.u_launch.out_*, skid_*} {cells u_front.u_launch.out_* u_front.u_launch.skid_*} end once] \
  [list "launch" "port slice to pins" \
    u_front.u_launch.out_* {cells u_front.u_launch.out_*} \
    wave_* {ports out wave_*} start once] \
  [list "launch" "ready pin to port slice and in-flight set" \
    wave_ready {ports in wave_*} \
    {u_front.u_launch.*, u_retire.*} {cells u_front.u_launch.* u_front.u_retire.*} start once] \
  [list "quad" "pins to port registers" \
    {quad0_*, quad1_*} {ports in quad0_* quad1_*} \
    {u_front.u_quad0.*, u_quad1.*} {cells u_front.u_quad0.* u_front.u_quad1.*} start once] \
  [list "quad" "ready registers to pins" \
    {u_front.u_quad0.ready_q, u_quad1.ready_q} {cells u_front.u_quad0.ready_q* u_front.u_quad1.ready_q*} \
    {quad0_ready, quad1_ready} {ports out quad0_* quad1_*} start once] \
  [list "quad" "port registers to packer" \
    {u_front.u_quad0.head_q, u_quad1.head_q} {cells u_front.u_quad0.head_q* u_front.u_quad1.head_q*} \
    u_front.u_packer.write*_data {cells u_front.u_packer.write*_data*} end once] \
  [list "quad" "packer to context array" \
    u_front.u_packer.write*_data {cells u_front.u_packer.write*_data*} \
    u_front.u_context_array.*.data_q {cells u_front.u_context_array.g_context*.data_q*} start each] \
  [list "retire" "pins to retire station" \
    retire_* {ports in retire_*} \
    u_front.u_retire.* {cells u_front.u_retire.*} start each] \
  [list "retire" "ready register to pin" \
    u_front.u_retire.ready_q {cells u_front.u_retire.ready_q*} \
    retire_ready {ports out retire_*} start once] \
  [list "retire" "retire station to release register" \
    u_front.u_retire.stage_* {cells u_front.u_retire.stage_*} \
    u_front.u_retire.release_* {cells u_front.u_retire.release_*} end once] \
  [list "retire" "release register to allocator" \
    u_front.u_retire.release_* {cells u_front.u_retire.release_*} \
    u_front.u_slot_allocator.* {cells u_front.u_slot_allocator.*} start each] \
]

# Find the registers, clock gates, SRAMs or ports of a group
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
proc find_group {spec} {
  set kind [lindex $spec 0]
  set objects {}
  if {$kind eq "ports"} {
    set direction [expr {[lindex $spec 1] eq "in" ? "input" : "output"}]
    foreach pattern [lrange $spec 2 end] {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq $direction} {
          lappend objects $port
        }
      }
    }
  } else {
    foreach pattern [lrange $spec 1 end] {
      foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $::registers $name] || [get_property $cell is_macro] || [string match *.u_icg $name]} {
          lappend objects $cell
        }
      }
    }
  }
  return $objects
}

# Locate a cell or port by the centre of its box, in um
proc object_xy {object {kind cells}} {
  global block dbu
  if {$kind eq "ports"} {
    set box [[lindex [[$block findBTerm [get_full_name $object]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst $object] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    return [object_xy [get_ports [get_full_name $pin]] ports]
  }
  return [object_xy [get_cells -of_objects $pin]]
}

# Take the least, mean and greatest x of a group
proc x_spread {objects kind} {
  set xs {}
  foreach object $objects {
    lappend xs [lindex [object_xy $object $kind] 0]
  }
  set xs [lsort -real $xs]
  set sum 0.0
  foreach x $xs {
    set sum [expr {$sum + $x}]
  }
  return [list [lindex $xs 0] [expr {$sum / [llength $xs]}] [lindex $xs end]]
}

# Add up the routed wire of a net by layer, in database units
# One decoder serves every net, since openroad aborted on a double free when each net
# made and deleted its own.
set layer_cache [dict create]
set decoder [odb::dbWireDecoder]
proc net_layers {net} {
  global layer_cache decoder
  set name [$net getName]
  if {[dict exists $layer_cache $name]} {
    return [dict get $layer_cache $name]
  }
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set previous {}
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$previous ne {}} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0])
            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  dict set layer_cache $name $lengths
  return $lengths
}

proc net_length {net} {
  set total 0
  dict for {layer length} [net_layers $net] {
    incr total $length
  }
  return $total
}

# Find the database net that a path pin drives
proc driven_net {pin} {
  if {[get_property $pin is_port]} {
    set net [[$::block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  if {$net eq "NULL"} {
    error "bus plan: no net at [get_full_name $pin] in the database"
  }
  return $net
}

# Split a path into its nets, repeaters, other gates and Manhattan length
proc path_parts {path_end} {
  set points [get_property $path_end points]
  set pins {}
  foreach point $points {
    lappend pins [get_property $point pin]
  }
  set nets {}
  set repeaters 0
  set gates 0
  set distance 0.0
  set previous_xy {}
  foreach pin [lrange $pins 0 end-1] {
    set driver [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input"
      : [get_property $pin direction] eq "output"}]
    if {!$driver} {
      continue
    }
    lappend nets [driven_net $pin]
    set xy [pin_xy $pin]
    if {$previous_xy ne {}} {
      set distance [expr {$distance + abs([lindex $xy 0] - [lindex $previous_xy 0])
        + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      set library_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        incr repeaters
      } else {
        incr gates
      }
    }
    set previous_xy $xy
  }
  set end_xy [pin_xy [lindex $pins end]]
  set distance [expr {$distance + abs([lindex $end_xy 0] - [lindex $previous_xy 0])
    + abs([lindex $end_xy 1] - [lindex $previous_xy 1])}]
  return [list $nets $repeaters $gates $distance]
}

# Name the bit of a path by its start or end object
proc path_key {path_end side} {
  set pin [get_property $path_end [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Trace the worst path to every end and take what the table needs from each at once,
# since the next search may free the paths of this one
proc path_records {from to key} {
  set records {}
  foreach path_end [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend records [list [path_key $path_end $key] [get_property $path_end slack] [path_key $path_end start] \
      [path_key $path_end end] {*}[path_parts $path_end]]
  }
  return $records
}

# Measure every segment
set columns {bus segment from from_x_min from_x_mean from_x_max to to_x_min to_x_mean to_x_max starts ends bits
  paths nets wire_um length_mean_um length_max_um M1 M2 M3 M4 M5 M6 M7 repeaters_mean repeaters_longest gates_longest
  path_longest_um spacing_um slack_ps worst_start worst_end}
set rows {}
set failures 0
foreach segment $segments {
  lassign $segment bus name from_label from_spec to_label to_spec key trace
  set from [find_group $from_spec]
  set to [find_group $to_spec]
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "bus plan: FAILED, $bus, $name: no [expr {[llength $from] == 0 ? $from_label : $to_label}]"
    incr failures
    continue
  }

  # Trace the paths, once or from every start
  set records {}
  if {$trace eq "each"} {
    foreach start $from {
      set records [concat $records [path_records [list $start] $to $key]]
    }
  } else {
    set records [path_records $from $to $key]
  }
  if {[llength $records] == 0} {
    puts "bus plan: FAILED, $bus, $name: no timing path from $from_label to $to_label"
    incr failures
    continue
  }

  # Group the paths into bits
  set bits [dict create]
  set worst ""
  set repeater_sum 0
  foreach record $records {
    lassign $record bit slack start end nets repeaters gates distance
    dict lappend bits $bit [list $nets $repeaters $gates $distance]
    incr repeater_sum $repeaters
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }

  # Take each bit's longest path, as the routed length of the nets along it
  set segment_nets [dict create]
  set longest {}
  set length_sum 0.0
  dict for {bit traces} $bits {
    set bit_longest {}
    foreach trace_parts $traces {
      set length 0
      foreach net [lindex $trace_parts 0] {
        dict set segment_nets $net 1
        incr length [net_length $net]
      }
      if {$bit_longest eq {} || $length > [lindex $bit_longest 0]} {
        set bit_longest [list $length {*}$trace_parts]
      }
    }
    set length_sum [expr {$length_sum + [lindex $bit_longest 0]}]
    if {$longest eq {} || [lindex $bit_longest 0] > [lindex $longest 0]} {
      set longest $bit_longest
    }
  }
  lassign $longest longest_length - longest_repeaters longest_gates longest_distance

  # Share the segment's wire out by layer
  set layer_totals [dict create]
  set total 0
  foreach net [dict keys $segment_nets] {
    dict for {layer length} [net_layers $net] {
      dict incr layer_totals $layer $length
      incr total $length
    }
  }
  if {$total == 0} {
    puts "bus plan: FAILED, $bus, $name: [dict size $segment_nets] nets and none of them routed"
    incr failures
    continue
  }
  set shares {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set length [expr {[dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] : 0}]
    lappend shares [format %.1f [expr {100.0 * $length / $total}]]
  }
  set wire [format %.1f [expr {double($total) / $dbu}]]

  set bit_count [dict size $bits]
  set row [list $bus $name $from_label {*}[lmap x [x_spread $from [lindex $from_spec 0]] {format %.1f $x}] \
    $to_label {*}[lmap x [x_spread $to [lindex $to_spec 0]] {format %.1f $x}] [llength $from] [llength $to] \
    $bit_count [llength $records] [dict size $segment_nets] $wire \
    [format %.1f [expr {$length_sum / $bit_count / $dbu}]] [format %.1f [expr {double($longest_length) / $dbu}]] \
    {*}$shares [format %.2f [expr {double($repeater_sum) / [llength $records]}]] $longest_repeaters \
    $longest_gates [format %.1f $longest_distance] \
    [format %.1f [expr {$longest_distance / ($longest_repeaters + 1)}]] \
    [format %.1f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]]
  lappend rows $row
  puts [format "bus plan: %s, %s: %d bits, longest %.1f um, %d repeaters, worst slack %.1f ps" \
    $bus $name $bit_count [expr {double($longest_length) / $dbu}] $longest_repeaters [lindex $worst 0]]
}

# Write the table, or fail without one
if {$failures > 0} {
  file delete -force $table
  puts "bus plan: FAILED, $failures of [llength $segments] segments could not be measured"
  exit 1
}
file mkdir [file dirname $table]
set stream [open $table w]
puts $stream [join $columns \t]
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
puts "bus plan: wrote [llength $rows] segments to $table"
