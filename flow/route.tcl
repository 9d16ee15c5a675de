# rb_slice routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read the slow and fast corners
# The macros have a typical view only, which serves both corners under the SDC's macro derate.
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Report slack at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "route: $stage, $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
}

# Route globally
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# Count M6 use over each bank macro
# Only M6 crosses a bank from west to east. Each M6 guide that spans the macro's middle holds one track
# there, against the tracks over the macro's height.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set m6_guides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m6} {
      lappend m6_guides [$guide getBox]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_bank* [$inst getName]]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set crossings 0
  foreach guide $m6_guides {
    if {[$guide xMin] <= $middle && [$guide xMax] > $middle && [$guide yMin] < [$box yMax] && [$guide yMax] > [$box yMin]} {
      incr crossings
    }
  }
  set tracks [expr {[$box dy] / $m6_pitch}]
  puts [format "route: M6 over %-22s %5d of %5d tracks (%.0f%%)" [$inst getName] $crossings $tracks \
    [expr {100.0 * $crossings / $tracks}]]
}

# Repair setup on the global routes
# Hold is left to the ECO stage, which repairs it on extracted wires after the routed trim. Pads added
# here on the estimated, untrimmed tree ended with 30 ps or more of hold slack in the finished layout.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "after repair on global routes"
report_design_area
puts "route: [llength [$block getInsts]] instances"

# Save the global routes
write_db $build_dir/grt.odb
write_def $build_dir/grt.def
puts "route: wrote $build_dir/grt.odb"
if {[info exists global_route_only]} {
  return
}

# Stop on overflow
# The congestion report lists every gcell left over its capacity.
if {[file exists $build_dir/congestion.rpt] && [file size $build_dir/congestion.rpt] > 0} {
  error "route: global route left overflow, see $build_dir/congestion.rpt"
}

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Save the routed design
# The database is written before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
puts "route: wrote $build_dir/route.odb"

# Count violations and open nets
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set report [open $build_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $report
  if {$violations == 0 && [file size $build_dir/route_drc.rpt] > 0} {
    error "route: $build_dir/route_drc.rpt is not empty, but no violation could be read from it"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route: $violations router violations, $unrouted nets without wires"

# Time the extracted layout
# The platform has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_corners "after detailed route, extracted"

# Report insertion delay and skew without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  puts "route: insertion and skew at the $corner corner without derates"
  report_clock_latency -corner $corner
}

# Fail on violations or open nets
# The databases stay written, so the markers can be read from them.
if {$violations > 0 || $unrouted > 0} {
  error "route: $violations router violations and $unrouted nets without wires"
}
