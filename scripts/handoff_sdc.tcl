# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_SDC)
foreach file [list $::env(HANDOFF_LAYOUT)/6_final.odb $mode_sdc $spef] {
  if {![file exists $file]} {
    puts "handoff sdc: FAILED, $file is missing"
    exit 1
  }
}

# Load this corner alone, as sign-off times one corner a session
define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $file
}
read_db $::env(HANDOFF_LAYOUT)/6_final.odb

# Read the wires before the constraints, so that the port budgets start from the routed tree's mean arrival
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write what the timer holds. The budgets then name the register nearest the mean arrival at this corner
# as their reference pin, and the driving cells name this corner's library, so the file sources nothing.
write_sdc -no_timestamp $out
puts "handoff sdc: wrote $out from $mode_sdc at the $corner corner"
