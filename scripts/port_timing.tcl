# Port timing of the flat block

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(PORT_TIMING_CORNER)
set netlist $::env(PORT_TIMING_NETLIST)
set spef $::env(PORT_TIMING_SPEF)
set sdc $::env(PORT_TIMING_SDC)
set out $::env(PORT_TIMING_OUT)
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "port timing: FAILED, $file is missing"
    exit 1
  }
}

# Read the corner's libraries, the netlist, its wires and the constraints
puts "port timing: reading the $corner corner"
foreach file [dict get $corner_libs $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc
puts "port timing: timing [llength $::env(PORT_TIMING_PORTS)] ports"

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] != 1} {
    error "port timing: no path for $args"
  }
  return [lindex $ends 0]
}

# Measure each port from the clock pin, as a Liberty arc counts it.
# Setup and hold leave the clock uncertainty out, since the model has none in its checks.
set stream [open $out w]
puts $stream [join {port check side edge value_ps clock_slew_ps data_slew_ps load_ff register} \t]
set clock_port [get_ports clk]
foreach name $::env(PORT_TIMING_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port timing: no port $name"
  }
  set direction [get_property $port direction]
  foreach {side delay} {late max early min} {
    foreach edge {rise fall} {
      if {$direction eq "output"} {
        set end [worst_path -path_delay $delay -${edge}_to $port]
        set points [get_property $end points]
        set value [get_property [lindex $points end] arrival]
        set check clock_to_output
        set register [get_full_name [get_property [lindex $points 0] pin]]
        set data_slew ""
        set load [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $delay]]]
      } else {
        set end [worst_path -path_delay $delay -${edge}_from $port]
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set capture [expr {[ps [$end target_clk_delay]] - [ps [$end margin]]}]
        if {$delay eq "max"} {
          set check setup
          set value [format %.3f [expr {$data - $capture}]]
        } else {
          set check hold
          set value [format %.3f [expr {[ps [$end target_clk_delay]] + [ps [$end margin]] - $data}]]
        }
        set register [get_full_name [get_property [lindex $points end] pin]]
        set data_slew [get_property $port slew_${delay}_$edge]
        set load ""
      }
      set clock_slew [get_property $clock_port slew_${delay}_rise]
      puts $stream [join [list $name $check $side $edge $value $clock_slew $data_slew $load $register] \t]
      puts "port timing: $name $check $side $edge [format %.1f $value] ps"
    }
  }
}
close $stream
puts "port timing: wrote $out"
