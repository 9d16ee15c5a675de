# rb_slice abstract and timing model

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
  error "abstract: HANDOFF_CORNER must be slow or fast, not '$corner'"
}
set handoff_dir [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Read this corner's libraries only
# With both corners loaded, the fast model takes the slow clock-to-output. The macros have a typical
# view only, which serves both corners under the SDC's macro derate.
define_corners $corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CELL_LIBS) {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty -corner $corner $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
puts "abstract: read $::env(HANDOFF_DB) and the $corner libraries"

# Write the LEF abstract
# Every layer that the block uses is blocked over the die, so the top reaches the block only at its
# edge pins and its M9 supply straps.
if {[info exists ::env(HANDOFF_WRITE_LEF)] && $::env(HANDOFF_WRITE_LEF)} {
  set lef_file [file join $handoff_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "abstract: wrote $lef_file"
}

# Copy the functional constraints without the input drivers
# A driving cell on the clock ports is counted into every arc of the model, so the model is written
# with ideal input slews and the top's own drivers are timed at the top.
set constraints_dir [file normalize [file join $flow_dir .. constraints]]
set model_sdc_dir [file join $build_dir abstract_sdc_$corner]
file delete -force $model_sdc_dir
file mkdir $model_sdc_dir
foreach sdc [glob -directory $constraints_dir ${design}_*.sdc] {
  set input [open $sdc]
  set lines {}
  set dropped 0
  foreach line [split [read -nonewline $input] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  close $input
  set output [open [file join $model_sdc_dir [file tail $sdc]] w]
  puts $output [join $lines \n]
  close $output
  if {$dropped > 0} {
    puts "abstract: dropped $dropped set_driving_cell lines from [file tail $sdc]"
  }
}

# Read the constraints and the parasitics
set ::clock_tree_built 1
read_sdc [file join $model_sdc_dir ${design}_func.sdc]
set spef_file $::env(HANDOFF_SPEF)
read_spef -corner $corner $spef_file
puts "abstract: read $spef_file for the $corner corner"

# Report the clocks and the worst paths
report_clock_latency -corner $corner
report_checks -path_delay max -corner $corner -group_path_count 1 -format end
report_checks -path_delay min -corner $corner -group_path_count 1 -format end

# Write the timing model
set lib_file [file join $handoff_dir ${design}_$corner.lib]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $lib_file
if {![file exists $lib_file] || [file size $lib_file] == 0} {
  error "abstract: $lib_file was not written"
}
puts "abstract: wrote $lib_file"
