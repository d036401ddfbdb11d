# Design setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $layout_dir

# Read libraries by corner
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Read the design, or the database of the stage before
if {[info exists previous_stage]} {
  read_db $layout_dir/$previous_stage.odb
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
}

read_sdc -mode func $sdc_file
set_dont_use $dont_use

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {[info exists previous_stage]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Take the router's own hold repair options, if the make include names them
set hold_repair_options {}
if {[info exists ::env(WPK_HOLD_HOOK)] && $::env(WPK_HOLD_HOOK) ne ""} {
  source $::env(WPK_HOLD_HOOK)
}

# Take the router's own setup repair options, if the make include names them
set setup_repair_options {}
if {[info exists ::env(WPK_SETUP_HOOK)] && $::env(WPK_SETUP_HOOK) ne ""} {
  source $::env(WPK_SETUP_HOOK)
}

# Read the shift mode beside the functional one, at both corners. The shift constraints time the scan
# ports, which the functional ones cut.
proc read_shift_mode {} {
  if {![info exists ::shift_mode_read]} {
    read_sdc -mode shift $::shift_sdc_file
    foreach {corner code} $::corners {
      define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    set ::shift_mode_read 1
  }
}

# Repair hold in the functional and shift modes at both corners. On estimated wires, named by the
# arguments, the SRAM clock pins take more hold uncertainty, since their inputs read a few ps shorter once
# the routes are extracted. On the extracted wires they keep the constraints' own, so that the last
# repairs do not pad the wave map's port paths again by what the estimates needed (runs record closure-07).
proc repair_hold {stage args} {
  read_shift_mode
  set macro_clocks {}
  if {[llength $args]} {
    estimate_parasitics {*}$args
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_clocks [get_pins [$inst getName]/clk]
      }
    }
    set_clock_uncertainty -hold $::macro_hold_uncertainty $macro_clocks
  }
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
  if {[llength $macro_clocks]} {
    unset_clock_uncertainty -hold $macro_clocks
  }

  foreach scene {shift_slow shift_fast} {
    puts [format "%s: %s corner hold worst %.1f ps" $stage $scene [sta::worst_slack -min -scene $scene]]
  }
}
