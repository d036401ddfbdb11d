# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step {origin 0}} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_down {value step {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step {origin 0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Report the utilization that the fixed outline gives this netlist, with scan flops in place of plain ones
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain scan} $scan_swap {
    if {[string match ${plain}_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan flops" $macro_area $cell_area]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, utilization %.1f%% (planned %.0f%%)" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}] [expr {100.0 * $core_utilization}]]

# Check that the die width keeps the reserved M7 tracks under mirroring
set groups [expr {($die_width - 2 * $m7_offset) / ($m7_pitch * $m7_reserved_every)}]
if {abs($groups - round($groups)) > 1e-6} {
  error "die width $die_width does not mirror the reserved M7 tracks"
}

# Make rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Swap flops for scan flops, and tie constant nets
scan_swap
insert_tiecells $tie_low/L
insert_tiecells $tie_high/H

# Place the attribute banks in one row along the north edge, bank 0 in the west
set bank_macros {}
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  lappend bank_macros [list $bank $inst]
}
set bank_macros [lsort -integer -index 0 $bank_macros]
if {[llength $bank_macros] % 2} {
  error "odd number of bank macros"
}
set bank_master [[lindex $bank_macros 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pairs [expr {[llength $bank_macros] / 2}]
set row_start [expr {$core_llx + ($core_urx - $core_llx - $pairs * $pair_width - ($pairs - 1) * $macro_joint) / 2}]
set bank_y [snap_down [expr {$core_ury - $bank_height}] 0.048]
set channels {}

# Face the pin edges of each pair across its channel.
# Pairs stand a joint apart, since the macros' M4 edges closer than that break the spacing rules.
set x [snap $row_start $site_width $core_llx]
foreach {west east} $bank_macros {
  set channel_x [expr {$x + $bank_width}]
  set east_x [snap_up [expr {$channel_x + $bank_channel}] $site_width $core_llx]
  place_macro -macro_name [[lindex $west 1] getName] -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [[lindex $east 1] getName] -location [list $east_x $bank_y] -orientation R0
  lappend channels [list $channel_x $bank_y $east_x $core_ury]
  puts [format "floorplan: banks %d and %d at x %.3f, channel %.3f um" \
    [lindex $west 0] [lindex $east 0] $x [expr {$east_x - $channel_x}]]
  set x [snap_up [expr {$east_x + $bank_width + $macro_joint}] $site_width $core_llx]
}

# Place the view constants in two rows of four near the south edge, east third.
# The rows stand off the core's edge and their channels are wider than the banks', since
# the lower macros' pins could otherwise escape only northwards through the channel.
set const_macros [instances_of fakeram7_128x64]
set const_master [[lindex $const_macros 0] getMaster]
set const_width [expr {[$const_master getWidth] / double($dbu)}]
set const_height [expr {[$const_master getHeight] / double($dbu)}]
set const_pair [expr {2 * $const_width + $const_channel + $macro_joint}]
set const_start [expr {$core_urx - $const_east_gap - 2 * $const_pair}]
set const_y [expr {ceil(($core_lly + $const_south_gap) / 0.048) * 0.048}]
foreach inst $const_macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$const_start + ($column / 2) * $const_pair}]
  if {$column % 2} {
    set x [expr {$x + $const_width + $const_channel}]
    set orient R0
  } else {
    set orient MY
  }
  set x [snap $x $site_width $core_llx]
  set y [snap_up [expr {$const_y + $row * ($const_height + $macro_joint)}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
for {set pair 0} {$pair < 2} {incr pair} {
  set channel_x [snap [expr {$const_start + $pair * $const_pair + $const_width}] $site_width $core_llx]
  lappend channels [list $channel_x $core_lly [expr {$channel_x + $const_channel}] \
    [expr {$const_y + 2 * $const_height + $macro_joint}]]
}
lappend channels [list [snap $const_start $site_width $core_llx] $core_lly \
  [snap [expr {$const_start + 2 * $const_pair}] $site_width $core_llx] $const_y]

# Place the wave map near the east edge, pins towards the read-request pins
set map [lindex [instances_of fakeram7_64x28] 0]
set map_width [expr {[[$map getMaster] getWidth] / double($dbu)}]
set map_x [snap [expr {$core_urx - $map_east_gap - $map_width}] $site_width $core_llx]
set map_y [snap [expr {$const_y + 2 * $const_height + $macro_joint + $map_north_gap}] 0.048]
place_macro -macro_name [$map getName] -location [list $map_x $map_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the placer out of the pin channels, so that their mouths keep routing room
foreach channel $channels {
  create_blockage -region $channel -soft
}

# Block the reserved M7 tracks over the whole die
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set track_count 0
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + $m7_pitch * $m7_reserved_every}]} {
  create_obstruction -layer M7 -region [list [expr {$x - $m7_width / 2}] 0 [expr {$x + $m7_width / 2}] $die_top]
  incr track_count
}
puts "floorplan: $track_count reserved M7 tracks blocked"

# Insert taps, also in the short rows beside macros
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by edge, below the bank row
set pin_top [expr {$bank_y - $macro_halo}]
set west_ports [get_ports {clk rst_n apb_* quad* alloc_* setup_* scan_* test_mode}]
set east_ports [get_ports {wave_* rdreq_* rdret_* retire_*}]
set_io_pin_constraint -pin_names $west_ports -region left:$core_lly-$pin_top
set_io_pin_constraint -pin_names $east_ports -region right:$core_lly-$pin_top
set clk_y [snap [expr {$die_height / 2}] 0.048 0.012]
place_pin -pin_name clk -layer M4 -location [list 0.1 $clk_y] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers M5

# Save the floorplan
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
report_design_area
