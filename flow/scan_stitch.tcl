# rb_slice scan chain stitching

set block [ord::get_db_block]

# Trace a clock net back to its port
# Buffers, inverters and clock gates are passed. The result is the port and the number of inversions,
# or nothing where logic drives the clock. It is kept per net, as a clock net holds thousands of pins.
proc clock_source {net} {
  global clock_source_of
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {![info exists clock_source_of($key)]} {
    set clock_source_of($key) [trace_clock $net]
  }
  return $clock_source_of($key)
}

proc trace_clock {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set input [$inst findITerm A]
      if {[string match *INV* $master_name]} {
        incr inversions
      }
    } else {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Index a point along a Hilbert curve
# Flops close on the curve are close on the die, so a run of the sorted list is a compact patch.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Chains and their clocks
set chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clocks core_clk
}
lappend chain_clocks rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk

# Group the scan flops of each clock by their clock leaf net
# The chains are stitched after the clock tree, so that a hop joins two flops on one leaf net, which the
# tree clocks within a few picoseconds of each other, wherever it can. A leaf net is the net on a flop's
# CLK pin: a leaf buffer's, or a clock gate copy's. Spare cells are no part of any chain.
set die [$block getDieArea]
set curve_order 9
set curve_cell [expr {double(max([$die dx], [$die dy])) / (1 << $curve_order)}]
proc curve_point {x y} {
  global curve_cell curve_order
  set x [expr {min(int($x / $curve_cell), (1 << $curve_order) - 1)}]
  set y [expr {min(int($y / $curve_cell), (1 << $curve_order) - 1)}]
  return [hilbert_index $curve_order $x $y]
}
set clusters [dict create]
set leaves_of [dict create]
set faults {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set source [clock_source $leaf]
  if {$source eq {}} {
    lappend faults "[$inst getName] has no clock port behind its CLK pin"
    continue
  }
  lassign $source clock inversions
  if {$inversions % 2} {
    lappend faults "[$inst getName] is clocked on the falling edge of $clock"
  }
  if {$clock ni $chain_clocks} {
    lappend faults "[$inst getName] is clocked by $clock, which has no chain"
    continue
  }
  lassign [$inst getLocation] x y
  set leaf_name [$leaf getName]
  if {![dict exists $clusters $leaf_name]} {
    dict lappend leaves_of $clock $leaf_name
  }
  dict lappend clusters $leaf_name [list [curve_point $x $y] $x $y $inst]
}

# Stop on a flop that no chain can take
# Falling-edge flops would have to lead their chain, and none is expected, so they stop the stitch too.
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "scan: $fault"
  }
  error "scan: [llength $faults] flops cannot be stitched"
}

# Order each clock's flops cluster by cluster
# The clusters follow the curve through their centroids, which starts at the southwest corner beside the
# scan ports, and the flops of a cluster follow it too. A hop between clusters is the only one that
# sees the tree's skew.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set ordered_clusters {}
  foreach leaf [dict get $leaves_of $clock] {
    set members [dict get $clusters $leaf]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set centre [curve_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend ordered_clusters [list $centre $leaf [lsort -integer -index 0 $members]]
  }
  set sorted {}
  foreach cluster [lsort -integer -index 0 $ordered_clusters] {
    foreach member [lindex $cluster 2] {
      lappend sorted [lindex $member 3]
    }
  }
  puts "scan: $clock has [llength $sorted] flops on [llength $ordered_clusters] leaf nets"

  # Cut the list into the clock's chains, whose lengths differ by one at most
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    dict lappend chains $clock [lrange $sorted $first $last]
    set first [expr {$last + 1}]
  }
}

# Keep synchronizer first stages off the chain ends
# scan_out would otherwise carry a stage that can go metastable. The last flop that is no first stage
# moves to the end instead.
proc end_on_plain_stage {members} {
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    set name [[lindex $members $position] getName]
    if {![string match *sync_q1* $name] && ![string match *reset_q1* $name]} {
      set flop [lindex $members $position]
      return [concat [lreplace $members $position $position] [list $flop]]
    }
  }
  error "scan: a chain holds only synchronizer first stages"
}

# Find a port's net, making one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Buffer a scan input port
# The ports had no loads when the other ports were buffered, so each gets its buffer here, beside its pin.
# The names carry the chain's number at the end, since a bracket inside a name reads differently in
# DEF and Verilog.
proc port_load_net {block name chain} {
  set net [port_net $block $name]
  if {[llength [$net getITerms]] > 0} {
    error "scan: $name already has loads"
  }
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set output_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  foreach supply {VDD VSS} {
    set supply_pin [$buffer findITerm $supply]
    $supply_pin connect [$block findNet $supply]
    $supply_pin setSpecial
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output_net
}

# Find a flop's QN net, making one if QN is open
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Wire each chain from scan_in through SI and QN to scan_out
# scan_out is driven low by a buffer from a tie cell in the netlist. That buffer stays as the port's
# driver and takes the last flop's QN in place of the tie.
set chain_file [open [file join $build_dir chains.txt] w]
set lengths {}
set used [dict create]
set leaf_hops 0
set cross_hops 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  dict incr used $clock
  set part [expr {[dict get $used $clock] - 1}]
  set members [end_on_plain_stage [lindex [dict get $chains $clock] $part]]

  set previous [port_load_net $block "scan_in\[$chain\]" $chain]
  set position 0
  set previous_leaf ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_hops
    } elseif {$previous_leaf ne ""} {
      incr leaf_hops
    }
    set previous_leaf $leaf
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
  set port_driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq {} || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by the buffer from the tie cell"
  }
  set buffer_input [$port_driver findITerm A]
  set tie_net [$buffer_input getNet]
  set kept [$port_driver isDoNotTouch]
  $port_driver setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $previous
  $port_driver setDoNotTouch $kept
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $members]
  puts [format "scan: chain %2d on %-8s %5d flops, last %s" $chain $clock [llength $members] \
    [[lindex $members end] getName]]
}
close $chain_file

# Report the chains
set total 0
foreach length $lengths {
  incr total $length
}
puts "scan: $total flops on [llength $lengths] chains, order in [file join $build_dir chains.txt]"
puts "scan: $leaf_hops hops within a leaf net, $cross_hops between leaf nets"
