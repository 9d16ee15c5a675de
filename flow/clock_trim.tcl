# rb_slice clock tree trim

# Size the tree buffers in the tails of the core clock
# The builder balances the tree on estimated wires, and routing spreads the gated and ungated leaf
# clusters further apart. On extracted wires at the slow corner, the buffer or gate nearest the root whose
# sinks all lie in the late tail is sized one step up, and one whose sinks all lie in the early tail one
# step down, so that the tree's skew over all sinks comes within $clock_trim_skew. A late branch behind
# a small trunk buffer is thus mended at that buffer, where its leaf buffers are already at their largest.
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

# List the tree's buffers and gates from the root down, each with the one that feeds it
proc clock_tree_order {block} {
  set order {}
  set pending [list [list [[$block findBTerm core_clk] getNet] ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master_name]} continue
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend order [list [$inst getName] $parent]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [$inst getName]]
        }
      }
    }
  }
  return $order
}

# Widen each leaf window to every buffer and gate above it
proc clock_tree_windows {order windows} {
  foreach entry [lreverse $order] {
    lassign $entry name parent
    if {$parent eq "" || ![dict exists $windows $name]} continue
    lassign [dict get $windows $name] early late
    if {[dict exists $windows $parent]} {
      lassign [dict get $windows $parent] parent_early parent_late
      set early [expr {min($early, $parent_early)}]
      set late [expr {max($late, $parent_late)}]
    }
    dict set windows $parent [list $early $late]
  }
  return $windows
}

# Read the arrival window of each leaf driver's sinks at the slow corner
# A sink whose pin cannot be found or whose clock arrival cannot be read stops the trim, since a window
# without it could be too narrow.
proc clock_leaf_windows {drivers} {
  set windows [dict create]
  set unread {}
  dict for {driver sinks} $drivers {
    set early {}
    set late {}
    foreach name $sinks {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend unread "$name (no such pin)"
        continue
      }
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      set at [string first "(core_clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f clock_early clock_late] != 2} {
        lappend unread "$name (no core_clk arrival)"
        continue
      }
      lappend early $clock_early
      lappend late $clock_late
    }
    if {[llength $late] > 0} {
      dict set windows $driver [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  if {[llength $unread] > 0} {
    foreach sink [lrange $unread 0 19] {
      puts "clock trim: unread sink $sink"
    }
    error "clock trim: [llength $unread] sinks of the core clock have no arrival that can be read"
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

# Take the constraints' OCV derates off while the tree is read
# The constraints keep their factors in ::ocv_derate_early and ::ocv_derate_late, which are put back at the
# end. The macros' own cell derates are left as they are, since no clock arrival passes a macro.
foreach factor {ocv_derate_early ocv_derate_late} {
  if {![info exists ::$factor]} {
    error "clock trim: the constraints set no $factor, so the derates could not be put back"
  }
}
set block [ord::get_db_block]
clock_trim_extract
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set drivers [clock_leaf_drivers $block]
set tree_order [clock_tree_order $block]
set touched {}
set last_round {}
set last_skew {}
for {set round 1} {$round <= $clock_trim_rounds + 1} {incr round} {
  set windows [clock_leaf_windows $drivers]
  set low {}
  set high {}
  dict for {driver window} $windows {
    lappend low [lindex $window 0]
    lappend high [lindex $window 1]
  }
  set earliest [tcl::mathfunc::min {*}$low]
  set latest [tcl::mathfunc::max {*}$high]
  set skew [expr {$latest - $earliest}]
  set excess [expr {$skew - $clock_trim_skew}]
  puts [format "clock trim: round %d, %d leaf drivers, sinks %.1f to %.1f ps, skew %.1f ps" \
    $round [dict size $windows] $earliest $latest $skew]

  # Undo a round that widened the tree
  # A trunk cell's step moves a whole branch, and can take it past the other tail.
  if {$last_skew ne "" && $skew > $last_skew} {
    foreach change $last_round {
      lassign $change inst master_name
      $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    puts [format "clock trim: round %d widened the tree from %.1f ps, so its %d changes are undone" \
      [expr {$round - 1}] $last_skew [llength $last_round]]
    break
  }
  if {$excess <= 0 || $round > $clock_trim_rounds} break

  # Size the cells nearest the root whose sinks lie in one tail
  # A cell below one that was sized in this round is left for the next round.
  set late_limit [expr {$latest - $excess / 2.0}]
  set early_limit [expr {$earliest + $excess / 2.0}]
  set tree_windows [clock_tree_windows $tree_order $windows]
  set resized 0
  set last_round {}
  set last_skew $skew
  set settled [dict create]
  foreach entry $tree_order {
    lassign $entry driver parent
    if {$parent ne "" && [dict exists $settled $parent]} {
      dict set settled $driver 1
      continue
    }
    if {![dict exists $tree_windows $driver]} continue
    lassign [dict get $tree_windows $driver] early late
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
    lappend last_round [list $inst $master_name]
    dict set settled $driver 1
    incr resized
  }
  puts "clock trim: round $round sized $resized tree cells"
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

# Restore the derates that were taken off
set_timing_derate -early $::ocv_derate_early
set_timing_derate -late $::ocv_derate_late
puts "clock trim: derates back at $::ocv_derate_early early and $::ocv_derate_late late"
