# Laon-WPK synthesis

set top wpk
set output $env(SYNTH_OUT)
set files $argv
puts "synth: $top from [llength $files] files into $output"

# Read the cell libraries at the slow corner
set kit $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt $env(SYNTH_VT) {
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    lappend libraries [lindex [lsort $file] 0]
  }
}
read_liberty {*}$libraries

# Read the macros last, so that the cells set the units
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $kit/lib/NLDM/$macro.lib
  lappend libraries $kit/lib/NLDM/$macro.lib
}

# Record the libraries and parameters for the equivalence check
file mkdir $output
set record [open $output/libraries.txt w]
puts $record [join $libraries \n]
close $record
set record [open $output/parameters.txt w]
puts $record [join $env(SYNTH_PARAMETERS) \n]
close $record

# Read the layers and cell outlines for the wire estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $env(SYNTH_VT) {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
  read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Bar the cells that layout or scan can't take
# Fractional-drive cells are barred as in the platform. Flops are limited to DFFHQN, whose scan twin SDFH
# has the same QN output. The reset synchronizers alone keep the flop with asynchronous clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# Tie cells of the first flavour
set flavour [string map {VT {}} [lindex $env(SYNTH_VT) 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$flavour H] -low [list TIELOx1_ASAP7_75t_$flavour L]

# Keep registers by name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top -include rtl -ignore_assertions {*}$parameters {*}$files
link_design $top

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Count port budgets from the registers' clock edge, as sign-off does
# Without a latency gatesyn counts them from the clock source and moves them by the depth of its estimated tree.
set_clock_latency 0 [all_clocks]

# Cut the reset bypass, which test_mode holds off in the functional mode
# gatesyn applies case analysis only at the port's own loads, so it would time the reset pins through the bypass.
set_false_path -from [get_ports {rst_n apb_rst_n}] -through [get_nets {*.gate_n *.reset_n}]

# Build the netlist
set_thread_count $env(SYNTH_THREADS)
synthesize -effort medium -stages $output/stages

# Write the netlist and reports
write_netlist $output/$top.v
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 200 -format end > $output/endpoints.txt
report_checks -path_count 40 > $output/paths.txt
report_self_check > $output/self_check.txt
write_register_record -flat $output/registers.tsv
puts "synth: wrote $output/$top.v"
