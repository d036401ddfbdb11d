# Abstract view

set ::clock_tree_built 1
set previous_stage 6_final
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Block every layer that the block uses over the die
file mkdir $views_dir
set lef $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Open the reserved M7 tracks: split the M7 obstruction into strips between them.
# Each strip keeps one M7 spacing from the track's edge, so that a top-level wire there is legal.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set m7_spacing [expr {$m7_pitch - $m7_width}]
set step [expr {$m7_pitch * $m7_reserved_every}]
set strips {}
for {set x $m7_offset} {$x + $step < $die_width} {set x [expr {$x + $step}]} {
  set left [expr {$x + $m7_width / 2 + $m7_spacing}]
  set right [expr {$x + $step - $m7_width / 2 - $m7_spacing}]
  lappend strips [format "     RECT  %.3f 0 %.3f %s ;" $left $right $die_top]
}
set last [expr {$x + $m7_width / 2 + $m7_spacing}]
if {$last < $die_width} {
  lappend strips [format "     RECT  %.3f 0 %.3f %s ;" $last $die_width $die_top]
}

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set layer ""
set section ""
set replaced 0
set out {}
foreach line $lines {
  set words [string map {";" " "} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "END"} {
    set section ""
  }
  if {$section eq "OBS" && $layer eq "M7" && [lindex $words 0] eq "RECT"} {
    if {!$replaced} {
      lappend out {*}$strips
    }
    incr replaced
    continue
  }
  lappend out $line
}
if {$replaced != 1} {
  error "abstract: expected one M7 obstruction in $lef, found $replaced"
}
set stream [open $lef w]
puts -nonewline $stream [join $out \n]
close $stream
puts "abstract: wrote $lef, M7 obstruction in [llength $strips] strips between the reserved tracks"
