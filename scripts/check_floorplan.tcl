# Floorplan and scan check

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$layout_dir/2_pdn.def"}]
set placed_def [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : "$layout_dir/3_place.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$layout_dir/3_place_chains.txt"}]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check: $name ok ($detail)"
  } else {
    incr ::failed
    puts "check: $name FAILED ($detail)"
  }
}

proc load_def {def} {
  if {![file exists $def]} {
    error "missing $def"
  }
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Follow a net back through single-input cells to a register output or a port
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop [$inst getName] [[$driver getMTerm] getName]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {$clock ne "NULL"} {
      set inputs [list $clock]
    }
    if {[llength $inputs] != 1} {
      return [list cell [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Outline
set block [load_def $placed_def]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
# Utilization at the floorplan, from its DEF's components and the masters' sizes
if {![file exists $floorplan_def]} {
  error "missing $floorplan_def"
}
set area 0.0
set in_components 0
set stream [open $floorplan_def]
while {[gets $stream line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set floorplan_die [lmap value [list $x1 $y1 $x2 $y2] {um $value}]
  } elseif {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $stream
lassign $floorplan_die x1 y1 x2 y2
set core_area [expr {($x2 - $x1 - 2 * $core_margin) * ($y2 - $y1 - 2 * $core_margin)}]
set utilization [expr {$area / $core_area}]
result utilization [expr {abs($utilization - $core_utilization) <= 0.02}] \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set groups [expr {($width - 2 * $m7_offset) / ($m7_pitch * $m7_reserved_every)}]
result outline [expr {abs($width - $die_width) < 0.001 && abs($groups - round($groups)) < 1e-6 \
  && abs($width / $height - $aspect_target) <= 0.3}] \
  [format "%.3f x %.3f um, %.2f:1, %.0f track groups" $width $height [expr {$width / $height}] $groups]

# Attribute banks: one row along the north edge, bank order west to east, pins facing a channel
set banks {}
foreach inst [macros_of fakeram_256x128] {
  regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank
  lappend banks [list [um [lindex [$inst getLocation] 0]] $bank $inst]
}
set banks [lsort -real -index 0 $banks]
set order_ok [expr {[llength $banks] == 24}]
set faults {}
set previous -1
set core_top [expr {$die_y2 - $core_margin}]
foreach entry $banks {
  lassign $entry x bank inst
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$bank < $previous} {
    lappend faults "bank $bank west of bank $previous"
  }
  set previous $bank
  if {$y2 > $core_top + 0.001 || $core_top - $y2 > 1.0} {
    lappend faults "[$inst getName] not at the north edge"
  }
}
set channels 0
for {set i 0} {$i < [llength $banks]} {incr i 2} {
  set west [lindex $banks $i 2]
  set east [lindex $banks [expr {$i + 1}] 2]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient]"
    continue
  }
  set gap [expr {[lindex [box_um [$east getBBox]] 0] - [lindex [box_um [$west getBBox]] 2]}]
  if {abs($gap - $bank_channel) > 1.0} {
    lappend faults "channel of [format %.2f $gap] um after [$west getName]"
  }
  incr channels
}
result banks [expr {$order_ok && ![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $banks] macros, $channels channels"}]

# View constants and wave map: near the south edge, east third
set faults {}
set consts [macros_of fakeram7_128x64]
set rows {}
foreach inst $consts {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  dict incr rows [format %.2f $y1]
  if {$x1 < $die_x2 * 2 / 3} {
    lappend faults "[$inst getName] west of the east third"
  }
  if {[$inst getOrient] ni {MY R0}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
}
set bottom [lindex [lsort -real [dict keys $rows]] 0]
if {[llength $consts] != 8 || [dict size $rows] != 2 || [lsort -unique [dict values $rows]] ne 4 \
    || abs($bottom - $die_y1 - $core_margin - $const_south_gap) > 0.1} {
  lappend faults "constants not in two rows of four $const_south_gap um off the south edge: $rows"
}
set map [lindex [macros_of fakeram7_64x28] 0]
if {[lindex [box_um [$map getBBox]] 0] < $die_x2 * 2 / 3} {
  lappend faults "wave map west of the east third"
}
result south_macros [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "8 constants in two rows, wave map in the east third"}]

# Keep-outs: no row within the halo of a macro, and a blockage over every channel
set faults {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$rx1 < $x2 + $macro_halo - 0.06 && $rx2 > $x1 - $macro_halo + 0.06 \
        && $ry1 < $y2 + $macro_halo - 0.28 && $ry2 > $y1 - $macro_halo + 0.28} {
      lappend faults "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
set covered 0
set const_covered 0
set strips 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
  if {abs($x2 - $x1 - $bank_channel) < 1.0} {
    incr covered
  } elseif {abs($x2 - $x1 - $const_channel) < 1.0} {
    incr const_covered
  } elseif {abs($y2 - $y1 - $const_south_gap) < 0.5 && $x2 - $x1 > 2 * $const_channel} {
    incr strips
  }
}
if {$covered < $channels || $const_covered < 2 || $strips < 1} {
  lappend faults "$covered of $channels bank channels, $const_covered of 2 constant channels and $strips of 1 strip below the constants blocked"
}
result keepouts [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "halo $macro_halo um clear of rows, $covered channel blockages"}]

# Pins: west and east groups on their edges, on the horizontal pin layers, clk at mid-height
set faults {}
set west_patterns {clk rst_n apb_* quad* alloc_* setup_* scan_* test_mode}
set east_patterns {wave_* rdreq_* rdret_* retire_*}
set counts {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend faults "$name has no edge or no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend faults "$name on $layer"
      }
      if {($side eq "west" && $x1 > $die_x1 + 0.001) || ($side eq "east" && $x2 < $die_x2 - 0.001)} {
        lappend faults "$name off the $side edge at [format {%.3f %.3f} $x1 $y1]"
      }
      if {$name eq "clk" && abs(($y1 + $y2) / 2 - $height / 2) > 1.0} {
        lappend faults "clk at y [format %.3f $y1], not mid-height"
      }
    }
  }
  dict incr counts $side
}
result pins [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[dict get $counts west] west, [dict get $counts east] east"}]

# Routing layers of the flow
set tech [ord::get_db_tech]
set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
result layers [expr {$low >= 1 && [lindex $signal_layers 1] eq "M7" && [lindex $clock_layers 1] eq "M7" \
  && $supply_layers eq {M8 M9}}] "signals [join $signal_layers -], supply [join $supply_layers -]"

# Reserved M7 tracks: each blocked over the die, and no shape of the block on one
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lassign [box_um $box] x1 y1 x2 y2
    if {$y1 <= $die_y1 + 0.001 && $y2 >= $die_y2 - 0.001} {
      dict set obstructed [format %.3f [expr {($x1 + $x2) / 2}]] [expr {$x2 - $x1}]
    }
  }
}
set reserved {}
set faults {}
for {set x $m7_offset} {$x < $width} {set x [expr {$x + $m7_pitch * $m7_reserved_every}]} {
  set key [format %.3f $x]
  lappend reserved $x
  if {![dict exists $obstructed $key] || [dict get $obstructed $key] < $m7_width - 0.001} {
    lappend faults "track at $key um not blocked"
  }
}

proc on_reserved {x1 x2} {
  set period [expr {$::m7_pitch * $::m7_reserved_every}]
  set index [expr {round((($x1 + $x2) / 2 - $::m7_offset) / $period)}]
  set centre [expr {$::m7_offset + $index * $period}]
  return [expr {$x1 < $centre + $::m7_width / 2 - 0.0005 && $x2 > $centre - $::m7_width / 2 + 0.0005}]
}

set m7 [$tech findLayer M7]
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set origin [um [lindex [$box getViaXY] 0]]
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            lappend shapes [expr {$origin + [um [$shape xMin]]}] [expr {$origin + [um [$shape xMax]]}]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend shapes [um [$box xMin]] [um [$box xMax]]
      }
      foreach {x1 x2} $shapes {
        incr supply_shapes
        if {[on_reserved $x1 $x2]} {
          lappend faults "[$net getName] M7 shape at [format %.3f $x1] um"
        }
      }
    }
  }
}

# Read the signal routes from the DEF, since M7 vias and segments both count
set vias [dict create]
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      dict set vias [$via getName] [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      dict set vias [$via getName] [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set half [expr {$m7_width / 2}]
set signal_shapes 0
set in_nets 0
set channel [open $placed_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {![regexp {(ROUTED|NEW|FIXED|COVER) +(\S+) +(.*)} $line -> kind layer rest]} {
    continue
  }
  set x ""
  foreach item [regexp -all -inline {\([^)]*\)|[A-Za-z][^ ;]*} $rest] {
    if {[string index $item 0] eq "("} {
      set value [lindex [string trim $item "()"] 0]
      if {$value ne "*"} {
        set x [expr {$value / double($dbu)}]
      }
      if {$layer eq "M7" && $x ne ""} {
        incr signal_shapes
        if {[on_reserved [expr {$x - $half}] [expr {$x + $half}]]} {
          lappend faults "signal M7 wire at [format %.3f $x] um"
        }
      }
    } elseif {[dict exists $vias $item] && $x ne ""} {
      lassign [dict get $vias $item] v1 v2
      incr signal_shapes
      if {[on_reserved [expr {$x + $v1}] [expr {$x + $v2}]]} {
        lappend faults "signal via $item at [format %.3f $x] um"
      }
    }
  }
}
close $channel
result reserved_tracks [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 3] {; }]" \
    : "[llength $reserved] tracks blocked, $supply_shapes supply and $signal_shapes signal M7 shapes clear"}]

# Scan chains: stitched as written, one clock domain each, none ending on a synchronizer's first stage
proc domain_of {inst} {
  set found [source_of [[$inst findITerm CLK] getNet]]
  return [expr {[lindex $found 0] eq "port" ? [lindex $found 1] : ""}]
}

set faults {}
set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain length]} {
    dict set chains $index [list $domain $length {}]
  } elseif {[string trim $line] ne ""} {
    set entry [dict get $chains $index]
    lset entry 2 [concat [lindex $entry 2] [list [string trim $line]]]
    dict set chains $index $entry
  }
}
close $stream
set domains {}
set on_chain 0
dict for {index entry} $chains {
  lassign $entry domain length members
  lappend domains $domain
  if {[llength $members] != $length} {
    lappend faults "chain $index lists [llength $members] of $length flops"
  }
  set expected [list port "scan_in\[$index\]"]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $index: no instance $name"
      break
    }
    set found [lrange [source_of [[$inst findITerm SI] getNet]] 0 1]
    if {$found ne $expected} {
      lappend faults "chain $index: $name takes SI from $found"
    }
    if {[domain_of $inst] ne $domain} {
      lappend faults "chain $index: $name clocked by [domain_of $inst], not $domain"
    }
    foreach pattern $scan_excluded {
      if {[string match $pattern $name]} {
        lappend faults "chain $index: reset synchronizer $name"
      }
    }
    set expected [list flop $name]
    incr on_chain
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[lrange [source_of [$port getNet]] 0 1] ne $expected} {
    lappend faults "chain $index: scan_out not driven by its last flop"
  }
  if {[string match $scan_first_stage [lindex $members end]]} {
    lappend faults "chain $index ends on the synchronizer stage [lindex $members end]"
  }
}
set flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {[dict size $chains] != $scan_chains || [llength [lsearch -all $domains apb_clk]] != $scan_apb_chains \
    || [llength [lsearch -all $domains clk]] != $scan_chains - $scan_apb_chains} {
  lappend faults "chains by domain: $domains"
}
if {$on_chain != $flops} {
  lappend faults "$on_chain flops on chains of $flops scan flops"
}
result chains [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 3] {; }]" \
    : "[dict size $chains] chains, $on_chain flops"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
