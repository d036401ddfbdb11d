# Supply connections, rails, straps, the M8 and M9 mesh and the via stacks through M7.
# Sourced by the power grid stage, and by the drop estimate on a placed database.
# Needs the settings, and block and dbu set.

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Put each M8 strap over an M6 strap of its own net, so that a stack joins them.
# Offsets count to the centre lines, and ground comes first.
set m8_offset [expr {$m6_offset + $m6_pitch + ($m6_width + $m6_spacing) / 2}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the macros' M4 pins to the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stack vias from M6 to M8 on minimum-width M7 landings between the reserved tracks.
# The grid generator would join the parallel straps with arrays across those tracks.
set tech [ord::get_db_tech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7 [$tech findLayer M7]
set pitch [expr {round($m6_m7_cut_pitch * $dbu)}]
set half_width [expr {round($m7_width * $dbu / 2)}]
set landing_end [expr {round(0.027 * $dbu)}]
set group [expr {$m7_pitch * $m7_reserved_every * $stack_every}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes [dict create M6 {} M8 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $boxes $layer]} {
        dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [dict get $boxes M8] {
    lassign $upper ux1 uy1 ux2 uy2
    foreach lower [dict get $boxes M6] {
      lassign $lower lx1 ly1 lx2 ly2
      set y1 [expr {max($uy1, $ly1)}]
      set y2 [expr {min($uy2, $ly2)}]
      set x1 [expr {max($ux1, $lx1)}]
      set x2 [expr {min($ux2, $lx2)}]
      if {$y2 - $y1 < $m6_width * $dbu || $x2 <= $x1} {
        continue
      }
      set center [expr {($y1 + $y2) / 2}]
      set cuts [list [expr {$center - $pitch}] $center [expr {$center + $pitch}]]

      # Land on the first free track of every chosen group
      set first [expr {int(ceil(($x1 / double($dbu) - $m7_offset - $m7_pitch) / $group))}]
      for {set index $first} {1} {incr index} {
        set x [expr {round(($m7_offset + $m7_pitch + $index * $group) * $dbu)}]
        if {$x + $half_width + $landing_end > $x2} {
          break
        }
        if {$x - $half_width - $landing_end < $x1} {
          continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {[lindex $cuts 0] - $landing_end}] \
          [expr {$x + $half_width}] [expr {[lindex $cuts end] + $landing_end}] STRIPE
        foreach y $cuts {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        incr stacks
      }
    }
  }
}
puts "pdn: $stacks via stacks from M6 to M8"
