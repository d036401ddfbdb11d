# Scan insertion

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set next $term
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Swap plain flops for scan flops of the same drive
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $::scan_swap {
      if {[string match ${plain}_* $master]} {
        set twin [$db findMaster [string map [list $plain $scan] $master]]
      }
    }
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left out"
}

# Stitch chains by location, one clock domain per chain
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_domain $inst]
    if {$domain eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    set location [$inst getLocation]
    dict lappend domains $domain [list $inst [lindex $location 0] [lindex $location 1]]
  }

  # Share the chains out: the APB clock gets its own, the core clock the rest
  set plan {}
  foreach domain [lsort [dict keys $domains]] {
    if {$domain eq "apb_clk"} {
      set count $::scan_apb_chains
    } else {
      set count [expr {$::scan_chains - $::scan_apb_chains}]
    }
    lappend plan $domain $count
  }
  if {[llength [dict keys $domains]] != 2} {
    error "scan: expected the clock domains clk and apb_clk, found [dict keys $domains]"
  }

  set out [open $chain_file w]
  set chain 0
  foreach domain {clk apb_clk} {
    set count [dict get $plan $domain]
    set flops [lsort -integer -index 2 [dict get $domains $domain]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
      set order [lmap member $order {lindex $member 0}]

      # Keep a synchronizer's first stage off the end of the chain
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $::scan_first_stage [[lindex $order $last] getName]]} {
          break
        }
      }
      set tail [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $tail]]

      set net [scan_port_net "scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          $output connect $net
        }
      }

      # Move the output port from its tie to the chain
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tie [$port getNet]
      if {$tie ne "NULL"} {
        $port disconnect
        if {[llength [$tie getBTerms]] == 0} {
          foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tie getITerms]] == 1} {
              odb::dbInst_destroy [$iterm getInst]
            }
          }
          if {[llength [$tie getITerms]] == 0} {
            odb::dbNet_destroy $tie
          }
        }
      }
      $port connect $net

      puts $out "chain $chain $domain [llength $order]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
      puts "scan: chain $chain in $domain, [llength $order] flops"
      incr chain
    }
  }
  close $out
}

# Net one level up the clock tree: the clock input of the cell that drives this net
proc scan_tree_parent {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Centre of the flops below a net of the tree, with their count
proc scan_tree_centre {net} {
  upvar 1 units units children children centres centres
  if {[dict exists $centres $net]} {
    return [dict get $centres $net]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $units $net]} {
    foreach flop [dict get $units $net] {
      lassign $flop inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [scan_tree_centre $child] x y n
      set sum_x [expr {$sum_x + $x * $n}]
      set sum_y [expr {$sum_y + $y * $n}]
      incr count $n
    }
  }
  set centre [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}] $count]
  dict set centres $net $centre
  return $centre
}

# Index of the point nearest to here, the first of equals
proc scan_nearest {points here} {
  lassign $here hx hy
  set best 0
  set best_distance Inf
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Walk the tree depth first: a unit's own flops by nearest neighbour, then its branches, nearest first
proc scan_tree_walk {net} {
  upvar 1 units units children children centres centres order order here here
  if {[dict exists $units $net]} {
    set left [dict get $units $net]
    while {[llength $left]} {
      set best [scan_nearest [lmap flop $left {lrange $flop 1 2}] $here]
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $flop 0]
      set here [lrange $flop 1 2]
    }
  }
  if {![dict exists $children $net]} {
    return
  }
  set branches [dict get $children $net]
  while {[llength $branches]} {
    set best [scan_nearest [lmap branch $branches {lrange [scan_tree_centre $branch] 0 1}] $here]
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    scan_tree_walk $branch
  }
}

# Order the core clock's chains again once its tree is built. A shift between flops whose clocks part
# high in the tree needs hold delay, since the derates act on both clock paths below the parting: in
# route-10 links that parted four to seven levels up took one to two delay cells each, and links that
# parted within two levels of the registers almost none (runs record closure-05). The flops are taken in
# the tree's own order, depth first, those below one net the given number of levels up by place alone,
# and cut into chains of equal length.
proc scan_order_by_tree {chain_file levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Read the chains as stitched
  set chains {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain length]} {
      lappend chains [list $index $domain {}]
    } elseif {[string trim $line] ne ""} {
      set entry [lindex $chains end]
      lset chains end 2 [concat [lindex $entry 2] [list [string trim $line]]]
    }
  }
  close $stream

  # Find each chain's input net and the pin that takes its output
  set heads [dict create]
  set tails [dict create]
  set flops {}
  foreach entry $chains {
    lassign $entry index domain members
    if {$domain ne "clk"} {
      continue
    }
    set first [$block findInst [lindex $members 0]]
    dict set heads $index [[$first findITerm SI] getNet]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set tail $port
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set tail [[$term getInst] findITerm A]
      }
    }
    dict set tails $index $tail
    foreach name $members {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  # Group the flops under the net the given levels above their clock pins, and map the tree above
  set units [dict create]
  set children [dict create]
  set root ""
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    set path [list $net]
    for {set step 0} {$step < 64} {incr step} {
      set up [scan_tree_parent [lindex $path end]]
      if {$up eq ""} {
        break
      }
      lappend path $up
    }
    set unit [lindex $path [expr {min($levels, [llength $path] - 1)}]]
    dict lappend units $unit $flop
    set below ""
    foreach net [lrange $path [lsearch -exact $path $unit] end] {
      if {$below ne "" && !([dict exists $children $net] && $below in [dict get $children $net])} {
        dict lappend children $net $below
      }
      set below $net
    }
    set top [lindex $path end]
    if {$root ne "" && $top ne $root} {
      error "scan: clk flops hang on two roots, [$root getName] and [$top getName]"
    }
    set root $top
  }

  # Walk the tree from the west end of the trunk
  set centres [dict create]
  set order {}
  set here [list 0.0 [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]]
  scan_tree_walk $root
  if {[llength $order] != [llength $flops]} {
    error "scan: the tree walk met [llength $order] of [llength $flops] clk flops"
  }

  # Cut the walk into chains and stitch them
  set count [dict size $heads]
  set size [expr {int(ceil([llength $order] / double($count)))}]
  set stitched [dict create]
  set freed {}
  set links 0
  set start 0
  set wire 0.0
  foreach index [lsort -integer [dict keys $heads]] {
    set members [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # Keep a synchronizer's first stage off the end of the chain
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $::scan_first_stage [[lindex $members $last] getName]]} {
        break
      }
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set net [dict get $heads $index]
    set previous ""
    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        lappend freed [[$pin getNet] getName]
      }
      $pin disconnect
      $pin connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $net
      }
      if {$previous ne ""} {
        lassign [$previous getLocation] x1 y1
        lassign [$inst getLocation] x2 y2
        set wire [expr {$wire + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        incr links
      }
      set previous $inst
    }
    set tail [dict get $tails $index]
    if {[$tail getNet] ne "NULL" && [$tail getNet] ne $net} {
      lappend freed [[$tail getNet] getName]
    }
    $tail disconnect
    $tail connect $net
    dict set stitched $index $members
  }

  # Take out the buffers that drove scan inputs alone and now drive nothing
  set removed 0
  while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
      continue
    }
    set above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend freed [$above getName]
    }
  }

  # Write the chains again, the core clock's in their new order
  set out [open $chain_file w]
  foreach entry $chains {
    lassign $entry index domain members
    if {[dict exists $stitched $index]} {
      set members [lmap inst [dict get $stitched $index] {$inst getName}]
    }
    puts $out "chain $index $domain [llength $members]"
    foreach name $members {
      puts $out "  $name"
    }
  }
  close $out
  puts [format "scan: %d clk flops ordered along the clock tree into %d chains, %d links, %.0f um, %d buffers taken out" \
    [llength $order] $count $links $wire $removed]
}
