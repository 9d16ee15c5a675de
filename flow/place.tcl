# rb_slice placement

set start_db [file join $::env(BUILD_DIR) floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]

# Place globally
global_placement -density $place_density -timing_driven
write_db $build_dir/global.odb
write_def $build_dir/global.def

# Lay in the spare cells
# The chains are stitched after the clock tree, from its leaf nets (flow/clock.tcl).
source [file join $flow_dir spare_cells.tcl]

# Buffer every port
# Sign-off wants a buffer between each port and the logic behind it, and later repair would take a
# lone port buffer out again, so the port buffers are kept from repair.
buffer_ports -inputs -outputs
set_dont_touch [get_cells {input* output*}]

# Keep the buffers that timing-driven placement put on ports
# buffer_ports skips a port that already drives one buffer, and such a buffer is not among its cells.
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "place: kept $kept more port buffers from repair"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup
# Placement-time repair sizes and rebuffers the wide enables and the tp_ready fan-out, which the slew
# repair above leaves on slow buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
report_design_area
report_worst_slack -max
report_tns

# Save the placed design
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
puts "place: wrote $build_dir/placed.def"
