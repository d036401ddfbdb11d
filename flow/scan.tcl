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
