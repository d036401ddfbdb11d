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

read_sdc $sdc_file
set_dont_use $dont_use

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {[info exists previous_stage]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
