# rb_slice clock tree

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
read_db [file join $build_dir placed.odb]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Report slack, latency and skew at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "clock: $stage, $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
  }
  report_tns -max
  report_tns -min
}

# Take the macros' clock pins off the clock
# The tree builder would give them a macro tree of their own, clocked well before the registers. They
# are hung on the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $macro_pins] macro clock pins taken off the clock"

# Build the trees
# The builder buffers the long run from the core clock pin at the southwest corner as it builds. A
# gated register group is spread over the area of its readers, so the builder copies each clock gate
# into the sink clusters that it forms, and every copy drives its cluster like a leaf buffer.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -clone_clock_gates

# Find the leaf nets of the core clock
# Only buffers and inverters are followed, so no macro lands behind a clock gate.
set core_port_net [[$block findBTerm core_clk] getNet]
set leaf_nets {}
set pending [list $core_port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
      set is_leaf 1
    }
  }
  if {$is_leaf && $net ne $core_port_net} {
    lappend leaf_nets $net
  }
}
puts "clock: core_clk has [llength $leaf_nets] leaf nets"

# Read a pin's rising core_clk arrival at the slow corner
proc clock_arrival {pin_name {required 1}} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    if {$required} {
      error "clock: no core_clk arrival at $pin_name"
    }
    return ""
  }
  return $late
}

# Find the earliest register arrival of the core clock
# The tree is timed propagated and without the OCV derates, as the 60 ps skew limit counts.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set register_window {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set arrival [clock_arrival "[$inst getName]/CLK" 0]
  if {$arrival ne ""} {
    lappend register_window $arrival
  }
}
set earliest_register [tcl::mathfunc::min {*}$register_window]
puts [format "clock: core_clk reaches its %d registers from %.1f ps, slow corner" [llength $register_window] \
  $earliest_register]

# Hang each macro clock pin on the register tree
# A macro clock pin loads as much as 40 register clock pins, so each gets a buffer of its own beside it,
# fed at first from the input net of the nearest leaf buffer. That buffer takes about 33 ps into the
# pin at the slow corner, so the macro would be the tree's latest sink, while its inputs ask 50 ps of
# hold. The buffer is then moved to an earlier net nearby.
set leaf_drivers {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_drivers [list [[[$iterm getInst] findITerm A] getNet] $x $y]
    }
  }
}
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set supply_nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set macro_buffers {}
set count 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach driver $leaf_drivers {
    lassign $driver net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$count"]
  set buffer_net [odb::dbNet_create $block "macro_clock_net_$count"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  # Tie the supply pins, since the grid's connections were made before this buffer existed
  foreach {pin_name supply_net} $supply_nets {
    set supply_pin [$buffer findITerm $pin_name]
    $supply_pin connect $supply_net
    $supply_pin setSpecial
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $iterm]
  incr count
}
detailed_placement
estimate_parasitics -placement

# Move each macro's buffer to an earlier net of the tree
# The candidates are the tree's nets whose buffer stands within $macro_clock_reach um of the macro's
# buffer, other than nets of $macro_clock_weak_drivers, whose added load would delay every register
# below them. A candidate's arrival at the macro is its buffer's output arrival plus the delay from
# the first net's buffer output to the macro pin. The buffer takes the earliest candidate that keeps
# the macro no more than $macro_clock_lead ps ahead of the earliest register.
set tree_buffers {}
set pending [list $core_port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match macro_clock_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend pending $output
    if {[[$inst getMaster] getName] ni $macro_clock_weak_drivers} {
      lassign [[$inst findITerm Y] getAvgXY] found x y
      lappend tree_buffers [list $inst $output $x $y [clock_arrival "[$inst getName]/Y"]]
    }
  }
}
puts "clock: [llength $tree_buffers] tree buffers can feed a macro buffer"
set reach [ord::microns_to_dbu $macro_clock_reach]
foreach entry $macro_buffers {
  lassign $entry buffer iterm
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set first_net [[$buffer findITerm A] getNet]
  set first_driver {}
  foreach net_iterm [$first_net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set first_driver [$net_iterm getInst]
    }
  }
  set offset [expr {[clock_arrival $pin_name] - [clock_arrival "[$first_driver getName]/Y"]}]
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best_net $first_net
  set best_arrival [clock_arrival $pin_name]
  foreach candidate $tree_buffers {
    lassign $candidate inst net x y arrival
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} continue
    set predicted [expr {$arrival + $offset}]
    if {$predicted < $earliest_register - $macro_clock_lead || $predicted >= $best_arrival} continue
    set best_net $net
    set best_arrival $predicted
  }
  if {$best_net ne $first_net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best_net
  }
  puts [format "clock: %s on %s through %s, about %.1f ps" $pin_name [$best_net getName] [$buffer getName] \
    $best_arrival]
}
set_timing_derate -early $::ocv_derate_early
set_timing_derate -late $::ocv_derate_late
detailed_placement

# Stitch the scan chains from the tree's leaf nets
# The hops from the scan ports to the chains' first flops and on to scan_out are long, so they get the
# slew and capacitance repair that the rest of the design had at placement.
source [file join $flow_dir scan_stitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_corners "after the tree"

# Time with the built tree
# The port budgets count from the mean clock arrival, which the SDC reads from the tree once
# ::clock_tree_built is set. The builder's own repair after the tree is left out for this.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold
# The macros' Liberty asks 50 ps of hold on every input, which hold repair pads along with the scan paths.
repair_timing -setup -setup_margin $setup_margin_cts
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_cts
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_corners "after repair"
report_design_area
puts "clock: [llength [$block getInsts]] instances"

# Save the clocked design
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "clock: wrote $build_dir/cts.odb"

# Report insertion delay and skew without the derates
# The OCV derates are charged on the paths, not on the tree's limits.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  puts "clock: insertion and skew at the $corner corner without derates"
  report_clock_latency -corner $corner
}
