# Estimate of the static drop for a variant of the power grid, on a placed database.
# It takes the grid off, lays it again from flow/grid.tcl with the settings changed by
# GRID_OVERRIDES (pairs of name and value), and runs the flow's own drop analysis at the
# typical corner with the vector-free activity. Sign-off's figure uses the workload's
# activity and the routed layout; this one only ranks grid variants against each other.
#
# Environment: GRID_DB (placed .odb), GRID_OUT (folder), GRID_OVERRIDES (optional),
# GRID_ROUTE (1: also route globally with the flow's layers and adjustments, to see what
# the grid takes from the signal layers).

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
set overrides {}
if {[info exists ::env(GRID_OVERRIDES)]} {
  set overrides $::env(GRID_OVERRIDES)
}
foreach {name value} $overrides {
  if {![info exists $name]} {
    puts "grid_drop: no setting named $name"
    exit 1
  }
  set $name $value
}
set_thread_count $threads
set out $::env(GRID_OUT)
# Supply of the typical corner's libraries
set typical_volts 0.7
file mkdir $out

# Typical-corner libraries, as sign-off's power uses by default
foreach vt {RVT LVT SLVT} {
  foreach group $lib_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list %VT $vt %C TT] $group]
  }
}
foreach file $macro_libs {
  read_liberty $file
}
read_db $::env(GRID_DB)
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Take the grid and its pins off
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source [file join $flow_dir grid.tcl]

set status 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "grid_drop: $net_name fails the connectivity check: $message"
    set status 1
    continue
  }
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.volt
  set worst 0.0
  set supply [expr {$net_name eq "VDD" ? $typical_volts : 0.0}]
  set handle [open $out/$net_name.volt]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  puts [format "grid_drop: %s worst %.2f mV, %.2f%% of the supply (overrides: %s)" $net_name \
    [expr {$worst * 1000}] [expr {$worst / $typical_volts * 100}] $overrides]
}
if {[info exists ::env(GRID_ROUTE)] && $::env(GRID_ROUTE) eq "1"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose -congestion_iterations 30
}
exit $status
