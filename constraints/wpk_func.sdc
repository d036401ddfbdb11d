# Laon-WPK functional mode

# Clocks
create_clock -name clk -period 892 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAM macros, typical view only
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls
# Hold scan shift and the reset bypass off, since functional traffic only runs with both at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Apply one budget to the inputs and outputs of an interface
proc budget {pattern delay at} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$at -max $delay $inputs
    set_input_delay {*}$at -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$at -max $delay $outputs
    set_output_delay {*}$at -min 0 $outputs
  }
}

# Rasterizer, west edge
budget quad* 360 $core

# Primitive setup, west edge
budget setup_* 400 $core
budget alloc_* 400 $core

# Shader cluster, east edge
budget rdreq_* 450 $core
budget retire_* 450 $core
budget wave_* 490 $core
budget rdret_* 490 $core

# Configuration
budget apb_p* 4000 $apb

# Scan ports
# Chains 0 to 14 hold clk registers and chain 15 the apb_clk registers, so each port takes its chain's clock.
for {set chain 0} {$chain < 16} {incr chain} {
  set at [expr {$chain == 15 ? $apb : $core}]
  set_input_delay {*}$at -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$at -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$at -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$at -min 0 [get_ports "scan_out\[$chain\]"]
}

# Cut the scan ports once the chains are stitched, since before that they reach no register.
if {[llength [get_pins -quiet */SI]]} {
  # The scan inputs reach only the scan data pins, which the registers ignore while scan_en is 0.
  set_false_path -from [get_ports scan_in*]
  # The scan outputs show the last register of each chain, which nothing outside reads while scan_en is 0.
  set_false_path -to [get_ports scan_out*]
}

# Asynchronous resets
# Both resets assert asynchronously and are released through synchronizers, and each also forces its
# domain's ready and valid outputs low at once. Bound each to one period of its own clock, so that an
# assertion reaches the synchronizers and the gated outputs, less the output budget, within a cycle of
# that domain, and leave hold to the synchronizers. The APB outputs carry a 4 ns budget, which one
# core period could never cover.
# The core's synchronous resets take hold through three retiming stages, so logic behind a port is cleared
# from the fourth clk edge after rst_n falls. Two periods (1784 ps) from the pin to the gated outputs, less
# their output budget, therefore stop every transfer before that logic is in reset.
set_max_delay -ignore_clock_latency 1784 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB handshake between apb_clk and clk
# The clocks are asynchronous. Requests and acknowledges pass two-flop synchronizers, and the data they qualify
# is held, so bound every crossing to one core period to have it settle before the synchronized side samples it.
set_max_delay -ignore_clock_latency 892 -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 892 -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks, and the synchronizers absorb any early arrival.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
