# rb_slice layout settings

# Paths
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set sdc_file [file join $flow_dir .. constraints ${design}_flow.sdc]

# Cells kept out of repair
# Scan flops and clock gates may be resized here, unlike in synthesis.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Floorplan
# The outline is release 1.0's, sized at 62% utilization of its netlist and 1.4 to 1, and every later
# release keeps it.
set core_width 305.478
set core_height 218.160
set core_margin 2.16
set site asap7sc7p5t
set bank_channel 20.0
set east_strip 45.0
set macro_halo 2.0
set regfile_gap 0.0
set regfiles_north {
  fakeregfile_64x64  u_counters?u_mem?u_macro
  fakeregfile_128x64 u_desc0?u_mem?u_macro
  fakeregfile_128x64 u_desc1?u_mem?u_macro
}
set regfiles_south {
  fakeregfile_128x64 u_link?u_mem0?u_macro
  fakeregfile_128x64 u_link?u_mem1?u_macro
}

# Pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_length 0.24

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The 18 nm rails carry each cell's current sideways to the nearest M5 strap, and at 10.8 and 5.4 um
# pitches they gave most of the static drop next to clock buffers (run r10).
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 10.8
set m5_macro_pitch 5.4
set m5_regfile_width 0.216
set m5_regfile_pitch 2.16
set m6_macro_pitch 21.6
set m7_width 0.544
set m7_pitch 10.8
set m6_regfile_pitch 5.4
set m7_regfile_pitch 2.0
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_keep_plain {*rst_sync.reset_q1*}
set scan_port_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.65

# Spare cells for metal-only changes
# One group beside each unit, with the flops on that unit's clock, and beside its pins for a tool port.
# The delay cells pad the hold of a changed path, since a metal-only change can add no cell. ASAP7 has no multiplexer cell, so the group's multiplexer is an AO22 whose select takes one of
# the group's inverters.
set spare_groups {
  u_port0 core_clk {^tp_[a-z]+0(\[|$)} u_port1 core_clk {^tp_[a-z]+1(\[|$)}
  u_port2 core_clk {^tp_[a-z]+2(\[|$)} u_port3 core_clk {^tp_[a-z]+3(\[|$)}
  u_port4 core_clk {^tp_[a-z]+4(\[|$)} u_port5 core_clk {^tp_[a-z]+5(\[|$)}
  u_port6 core_clk {^tp_[a-z]+6(\[|$)} u_port7 core_clk {^tp_[a-z]+7(\[|$)}
  u_bank0 core_clk - u_bank1 core_clk - u_bank2 core_clk - u_bank3 core_clk -
  u_admission core_clk - u_pack core_clk -
  u_link core_clk - u_desc0 core_clk - u_desc1 core_clk -
  u_free_list core_clk - u_classifier core_clk - u_align core_clk -
  u_lane0 rx_clk0 - u_lane1 rx_clk1 - u_lane2 rx_clk2 - u_lane3 rx_clk3 -
  u_reg_port reg_clk -
}
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   1
  mux   AO22x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R  2
  delay HB4xp67_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L

# Placement timing repair
set setup_margin_place 10

# Clock tree
# Clock wires are estimated with M5's resistance, as the platform's average for clocks is over twice it.
# SLVT buffers took the core clock's insertion at the slow corner from about 365 ps to 290 ps, for under
# 1% of the cells.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 40
set macro_clock_pins {clk rclk wclk}
set macro_clock_lead 10
set macro_clock_reach 60
set macro_clock_weak_drivers {BUFx4_ASAP7_75t_SL}

# Timing repair after the tree
set setup_margin_cts 10
set hold_margin_cts 10

# Delay cells for hold repair
# The HB cells are barred with the other weak cells, and freed for hold repair alone. At the fast corner
# HB4xp67 gives about 34 to 48 ps for the area of a BUFx4, which gives 18 to 25 ps, and BUFx2 13 to 19 ps
# for 70% of it (Liberty, fast corner, small loads).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global route
# Pairs of layer and share of its capacity held back.
set global_route_adjustments {}

# Setup repair on global routes
set setup_margin_route 5

# Fill after detailed routing
# Plain fillers only, because a decap's own first metal could break spacing to the routed wires. Each
# threshold flavour has its own, since a gap takes the implant of the cells beside it.
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Clock tree trim on the routed design
# Tree cells step along these sizes, one list a family and flavour, until the core clock's skew
# over all sinks at the slow corner is within the trim's aim, which leaves 10 ps of the 60 ps limit.
set clock_trim_skew 50.0
set clock_trim_rounds 5
set clock_trim_sizes {}
foreach vt {R L SL} {
  lappend clock_trim_sizes [lmap size {4 6f 8 10 12f 16f} {string cat BUFx$size _ASAP7_75t_ $vt}]
  lappend clock_trim_sizes [lmap size {1 2 3 4 5} {string cat ICGx$size _ASAP7_75t_ $vt}]
}

# Timing ECO on the routed design
# The sign-off extraction read setup 6 ps worse than the flow's own in run r09, and hold 5.4 ps worse at a
# scan hop in run r20, so the margins cover that.
set eco_rounds 3
set setup_margin_eco 15
set hold_margin_eco 10
