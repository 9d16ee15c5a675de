# rb_slice floorplan

# Read no constraints here
# The scan swap rebuilds every flop, which would drop the crossing exceptions that name them.
set skip_constraints 1
source [file join [file dirname [info script]] setup.tcl]

# Sum the netlist's cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the utilization of the fixed outline
set core_area [expr {$core_width * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place the macros
source [file join $flow_dir macros.tcl]

# Place the pins
source [file join $flow_dir pins.tcl]

# Swap flops for scan flops
source [file join $flow_dir scan.tcl]

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join $flow_dir power_grid.tcl]

# Save the floorplan
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: wrote $build_dir/floorplan.odb"
