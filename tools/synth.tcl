# Synthesis of rb_slice

set top $env(DESIGN)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# Read cells, then macros
# The first Liberty file sets the units (ps, fF), so the macros' ns and pF views come last.
read_liberty -dont_use $env(DONT_USE) {*}$env(CELL_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# Keep registers as written
# The rtl check pairs netlist and RTL registers by name, so no register is dropped, merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Constrain
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesize, keeping the inner stages as hints for the equivalence check
synthesize -effort high -stages $out_dir/stages

# Write netlist and reports
write_netlist -flat $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_cell_counts -netlist $out_dir/synth.v -top $top $out_dir/cell_counts.rpt

# Report the threshold flavours
set counts [open $out_dir/cell_counts.rpt]
set total 0
array set flavour {R 0 L 0 SL 0}
foreach line [split [read $counts] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count area cell
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> tag]} {
    incr flavour($tag) $count
    incr total $count
  }
}
close $counts
set summary [open $out_dir/flavours.rpt w]
foreach tag {R L SL} {
  set line [format "%-3s %7d cells %5.1f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / max($total, 1)}]]
  puts $line
  puts $summary $line
}
close $summary
