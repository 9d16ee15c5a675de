# rb_slice clock tree trim

# Size the leaf drivers in the tails of the core clock
# The builder balances the tree on estimated wires, and routing spreads the gated and ungated leaf
# clusters further apart. On extracted wires at the slow corner, each leaf driver whose registers lie
# in the late tail is sized one step up, and each one in the early tail one step down, so that the
# tree's skew over all sinks comes within $clock_trim_skew.
proc clock_leaf_drivers {block} {
  set drivers [dict create]
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master_name]} {
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [string match SDF* $master_name] || [string match DFF* $master_name]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver ne "" && [llength $sinks] > 0} {
      dict lappend drivers [$driver getName] {*}$sinks
    }
  }
  return $drivers
}

# Read the arrival window of each leaf driver's sinks at the slow corner
proc clock_leaf_windows {drivers} {
  set windows [dict create]
  dict for {driver sinks} $drivers {
    set early {}
    set late {}
    foreach name $sinks {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      set at [string first "(core_clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f clock_early clock_late] != 2} continue
      lappend early $clock_early
      lappend late $clock_late
    }
    if {[llength $late] > 0} {
      dict set windows $driver [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return $windows
}

# Step a clock cell along its sizes
proc clock_trim_step {master_name step} {
  global clock_trim_sizes
  foreach sizes $clock_trim_sizes {
    set at [lsearch -exact $sizes $master_name]
    if {$at < 0} continue
    set next [expr {$at + $step}]
    if {$next < 0 || $next >= [llength $sizes]} {
      return ""
    }
    return [lindex $sizes $next]
  }
  return ""
}

# Extract the routed wires for both corners
# The extraction is read back from SPEF, which gives the wires to every corner.
proc clock_trim_extract {} {
  global extraction_rules build_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/trim.spef
  read_spef $build_dir/trim.spef
}

set block [ord::get_db_block]
clock_trim_extract
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set drivers [clock_leaf_drivers $block]
set touched {}
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set windows [clock_leaf_windows $drivers]
  set low {}
  set high {}
  dict for {driver window} $windows {
    lappend low [lindex $window 0]
    lappend high [lindex $window 1]
  }
  set earliest [tcl::mathfunc::min {*}$low]
  set latest [tcl::mathfunc::max {*}$high]
  set excess [expr {$latest - $earliest - $clock_trim_skew}]
  puts [format "clock trim: round %d, %d leaf drivers, sinks %.1f to %.1f ps, skew %.1f ps" \
    $round [dict size $windows] $earliest $latest [expr {$latest - $earliest}]]
  if {$excess <= 0} break

  # Size the drivers in each tail
  set late_limit [expr {$latest - $excess / 2.0}]
  set early_limit [expr {$earliest + $excess / 2.0}]
  set resized 0
  dict for {driver window} $windows {
    lassign $window early late
    set step 0
    if {$late > $late_limit && $early >= $early_limit} {
      set step 1
    } elseif {$early < $early_limit && $late <= $late_limit} {
      set step -1
    }
    if {$step == 0} continue
    set inst [$block findInst $driver]
    set master_name [[$inst getMaster] getName]
    set new_master [clock_trim_step $master_name $step]
    if {$new_master eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    lappend touched $inst
    incr resized
  }
  puts "clock trim: round $round sized $resized leaf drivers"
  if {$resized == 0} break
}

# Route the touched nets again
if {[llength $touched] > 0} {
  global_route -start_incremental
  detailed_placement
  set nets {}
  foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/trim_drc.rpt -verbose 0
  clock_trim_extract
  set windows [clock_leaf_windows $drivers]
  set low {}
  set high {}
  dict for {driver window} $windows {
    lappend low [lindex $window 0]
    lappend high [lindex $window 1]
  }
  puts [format "clock trim: after routing, sinks %.1f to %.1f ps, skew %.1f ps" \
    [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] \
    [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]]
}

# Restore the derates of the constraints
read_sdc $sdc_file
