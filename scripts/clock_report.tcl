# Clock report

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
set final_def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$layout_dir/6_final.def"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$layout_dir/6_final.spef"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$layout_dir/reports/clock_report.txt"}]
foreach file [list $final_def $spef] {
  if {![file exists $file]} {
    puts "clock report: FAILED, $file is missing"
    exit 1
  }
}

# Read the layout with both corners and its extracted wires
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner code} $corners {
  read_spef -corner $corner $spef
}

# Hold the SRAMs to the registers' insertion delay within the port skew that sign-off allows
set sram_window 30.0

# Read the latest arrival of the rising clock edge at a pin
proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Collect the register and SRAM clock pins of clk
set registers [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend macros $pin
    }
  }
}
puts "clock report: [llength $registers] register and [llength $macros] SRAM clock pins of clk"
if {[llength $registers] == 0 || [llength $macros] != 33} {
  puts "clock report: FAILED, expected registers and 33 SRAM clock pins"
  exit 1
}

set stream [open $report_file w]
set failed 0
foreach {corner code} $corners {
  foreach {kind pins} [list registers $registers sram $macros] {
    set times {}
    foreach pin $pins {
      set time [rise_arrival $pin $corner]
      if {$time eq ""} {
        puts "clock report: FAILED, no arrival of clk at [get_full_name $pin] ($corner)"
        exit 1
      }
      lappend times $time
      puts $stream [format "%s %s %s %.1f" $corner $kind [get_full_name $pin] $time]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set summary $corner $kind [list $low $mean $high]
    puts [format "clock report: %s %s insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" \
      $corner $kind $mean $low $high [expr {$high - $low}]]
  }

  # Compare the SRAMs with the registers around them in the tree
  lassign [dict get $summary $corner registers] low mean high
  lassign [dict get $summary $corner sram] sram_low sram_mean sram_high
  set early [expr {$sram_low - $mean}]
  set late [expr {$sram_high - $mean}]
  puts [format "clock report: %s SRAM clock pins from %+.1f to %+.1f ps of the register mean" $corner $early $late]
  if {max(abs($early), abs($late)) > $sram_window} {
    puts "clock report: FAILED, an SRAM clock pin lies over $sram_window ps from the register mean ($corner)"
    set failed 1
  }
}
close $stream
puts "clock report: pins written to $report_file"
if {$failed} {
  puts "clock report: FAILED"
  exit 1
}
puts "clock report: passed"
