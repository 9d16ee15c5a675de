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

# Size the core at the target utilization and aspect
# Width runs east-west. Both sides snap up to the row and site grid.
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
# The height is a whole number of 8-row steps (2.16 um, a multiple of the 48 nm M4 pitch), so that the
# pins of the banks flush with the north edge land on M4 tracks.
set height_step [expr {8 * $row_height}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $height_step) * $height_step}]
set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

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
