# rb_slice timing ECO and fill

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read the slow and fast corners
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [file join $build_dir route.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules

# Report slack at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "eco: $stage, $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
}

# Trim the core clock tree
source [file join $flow_dir clock_trim.tcl]

# Repair the last misses on extracted wires
# The routed repair is the router's own command, so it stands in the hook that the tools' make include names.
# The delay cells are freed for it, as for the hold repair of the earlier stages.
unset_dont_use $hold_delay_cells
source $::env(ECO_REPAIR_HOOK)
set_dont_use $hold_delay_cells

# Fill every empty site
# Fill and every cell added since the floorplan are tied to the supplies again.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Fail on supply pins on no net
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
      puts "eco: supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
    }
  }
}
if {$loose_supplies > 0} {
  error "eco: $loose_supplies supply pins on no net"
}
puts "eco: every supply pin is on a supply net"

# Check the wires again
# The fillers carry only rails, but the router's own check runs once more on the finished design.
drt::check_drc -output_file $build_dir/final_drc.rpt

# Name array registers as the RTL reading does
# Each line of the list holds a synthesis name and the reading's name. Only instance names change, and
# only here, so the names play no part in placement or repair.
set register_names [dict create]
set input [open $::env(REGISTER_NAMES)]
foreach line [split [read -nonewline $input] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco: cannot read '$line' in $::env(REGISTER_NAMES)"
  }
  dict set register_names [lindex $line 0] [lindex $line 1]
}
close $input
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> register suffix]} {
    continue
  }
  if {[dict exists $register_names $register]} {
    set new_name [string map {[ \\[ ] \\]} [dict get $register_names $register]]$suffix
    $inst rename $new_name
    incr renamed
  }
}
if {$renamed != [dict size $register_names]} {
  error "eco: renamed $renamed of [dict size $register_names] registers"
}
puts "eco: renamed $renamed registers to the RTL reading's names"

# Write the chain list with the finished names
set input [open [file join $build_dir chains.txt]]
set output [open [file join $build_dir final_chains.txt] w]
set links 0
foreach line [split [read -nonewline $input] \n] {
  lassign [split $line] chain position name
  regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} [string map {\\ {}} $name] -> register suffix
  if {[dict exists $register_names $register]} {
    set name [string map {[ \\[ ] \\]} [dict get $register_names $register]]$suffix
  }
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "eco: chain $chain link $position, $name, is not in the design"
  }
  puts $output "$chain $position $name"
  incr links
}
close $input
close $output
puts "eco: $links chain links in [file join $build_dir final_chains.txt]"

# Save the finished design
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "eco: wrote $build_dir/final.odb"

# Count violations and open nets
set violations 0
if {[file exists $build_dir/final_drc.rpt]} {
  set report [open $build_dir/final_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $report
  if {$violations == 0 && [file size $build_dir/final_drc.rpt] > 0} {
    error "eco: $build_dir/final_drc.rpt is not empty, but no violation could be read from it"
  }
} else {
  error "eco: the router's check wrote no report"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $violations router violations, $unrouted nets without wires"

# Time the finished design
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners "after repair and fill, extracted"
report_design_area
puts "eco: [llength [$block getInsts]] instances"

# Report insertion delay and skew without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  puts "eco: insertion and skew at the $corner corner without derates"
  report_clock_latency -corner $corner
}

# Fail on violations or open nets
if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations router violations and $unrouted nets without wires"
}
