# Layout settings

# Run
set design wpk
set threads 8
set layout_dir build/wpk/layout
set netlist build/wpk/synth/wpk.v
set sdc_file constraints/wpk_func.sdc
set shift_sdc_file constraints/wpk_shift.sdc
if {[info exists ::env(WPK_LAYOUT_DIR)]} {
  set layout_dir $::env(WPK_LAYOUT_DIR)
}
if {[info exists ::env(WPK_THREADS)]} {
  set threads $::env(WPK_THREADS)
}
if {[info exists ::env(WPK_NETLIST)]} {
  set netlist $::env(WPK_NETLIST)
}
if {[info exists ::env(WPK_SDC)]} {
  set sdc_file $::env(WPK_SDC)
}

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set lib_groups {AO_%VT_%C_nldm_211120.lib.gz INVBUF_%VT_%C_nldm_220122.lib.gz
  OA_%VT_%C_nldm_211120.lib.gz SIMPLE_%VT_%C_nldm_211120.lib.gz SEQ_%VT_%C_nldm_220123.lib}
set corners {slow SS fast FF}
set corner_libs [dict create]
foreach {corner code} $corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group $lib_groups {
      set name [string map [list %VT $vt %C $code] $group]
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  dict set corner_libs $corner [concat $files $macro_libs]
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Routing layers
# Signals start on M2, as in the kit's own flow: vias from M1 wires onto cell pins break V0.M1.AUX.3.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set pin_layers {M4 M6}

# Reserved M7 tracks: index divisible by three on the 64 nm grid from 16 nm
set m7_offset 0.016
set m7_pitch 0.064
set m7_width 0.032
set m7_reserved_every 3

# Floorplan
# The outline is fixed at RTL freeze (the plan, floorplan): 56% of the core at about 3:1
set die_width 529.952
set die_height 183.600
set core_utilization 0.56
set aspect_target 3.0
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set macro_halo 1.08
set bank_channel 10.0
set macro_joint 0.216
set const_east_gap 36.0
set const_channel 14.0
set const_south_gap 4.32
set map_east_gap 36.0
set map_north_gap 8.0

# Scan
set scan_chains 16
set scan_apb_chains 1
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {*u_core_reset* *u_apb_reset*}
set scan_first_stage {*sync*meta*}
# Flops below one net this many levels above their clock pins are chained by place alone
set scan_tree_levels 2

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
# The global router's gcells are 0.57 um square from the die's origin. An M5 pair every three gcells,
# its 0.312 um centred in a gcell, puts no gcell edge between the two straps or their via stacks:
# at 1.8 um the pairs drifted across the gcells, and the edges that split a pair lost a quarter of
# their horizontal tracks (runs record closure-04). The offset counts from the core's edge at 1.08 um.
set m5_pitch 1.71
set m5_offset 0.249
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 5.4
set stack_every 5
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.62
set retire_fence_east 125.0
set retire_fence_size {24.0 10.8}
set retire_fence_cells {^u_front\.u_retire\.(in_flight_q|free_q|stage_|ready_q)}
set routability_target 0.85
set port_buffer_cell BUFx3_ASAP7_75t_SL
set clock_ports {clk apb_clk}
set setup_margin 10
set final_setup_margin 30
set slow_corner slow

# Clock tree
set clock_wire_layer M5
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_step 135.0
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The builder keeps back about 49 ps of the limit for what routing adds, so a limit of 30 ps had it balance
# to no skew at all, with 2,600 to 3,400 buffers where 45 ps takes about 1,980 (runs record closure-07)
set tree_max_skew 45
set tree_max_slew 60
set apb_clock_cell BUFx4_ASAP7_75t_L
set macro_clock_cell BUFx8_ASAP7_75t_L
# Clock gates stand one to a square of this side, the nearest free one to their registers' centre
set gate_slot 5.4
set hold_margin 5
# The pin value replaces the constraints' 8 ps, so this is 8 ps more at the SRAM inputs
set macro_hold_uncertainty 16
# Only the two smaller delay cells. One HB4xp67 took 106 ps of a port path into the wave-map SRAM at the
# slow corner, and without the two larger cells the route stage ended 3.1 ps better (runs record closure-05).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set hold_buffer_percent 30

# Routing
set slew_margin 15
set cap_margin 10
set route_adjustment {M2-M7 0.1}
set route_iterations 100
set filler_cells {}
foreach vt $vt_tags {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
}

# Power recovery: threshold steps, the setup floor in ps that no swapped cell may take a path below, the
# extra slack a cell needs to be tried, and the cells swapped before timing is read again
set vt_swap_steps {SL L L R}
set vt_swap_setup_floor 35
set vt_swap_guard 5
set vt_swap_batch 1000
# Setup recovery: threshold steps and the floor in ps that paths are brought to. The floor allows for the
# port paths, which sign-off reads about 8 ps lower than the flow (runs record closure-08).
set vt_setup_steps {R L L SL}
set vt_setup_floor 40

# Picture
set image_pixels 3000

# Views
set views_dir build/wpk/views
