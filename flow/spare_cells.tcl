# rb_slice spare cells

# Lay in the spare cells for metal-only changes
# Each group stands beside one unit's logic: at the unit's own cell nearest to the centroid of its cells
# after global placement, or for a tool port nearest to its pins, which detailed placement then
# legalizes. A group holds the mix in
# $spare_mix. Every spare input is tied to the group's TIELO, the outputs stay open, and the group's flops
# take the clock of their unit's domain at its port, so that the tree builder makes them sinks of its
# tree like any register. Their SE and SI are tied low too, and the chain stitch leaves them out. The
# cells are named spare_<unit>_<kind><n> and kept from repair.

set block [ord::get_db_block]
set db [ord::get_db]

# Find a unit's cell nearest to its centre, or to its pins
# The centre is the centroid of the unit's cells, or of the pins that match pin_pattern where one is given.
proc spare_anchor {block prefix pin_pattern} {
  set members {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "${prefix}.*" $name]} continue
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend members [list $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $members] == 0} {
    error "spare: no cells of unit $prefix"
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  if {$pin_pattern ne "-"} {
    set pins 0
    set sum_x 0.0
    set sum_y 0.0
    foreach bterm [$block getBTerms] {
      if {![regexp $pin_pattern [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      error "spare: no pins match $pin_pattern"
    }
    set centre_x [expr {$sum_x / $pins}]
    set centre_y [expr {$sum_y / $pins}]
  }
  set best {}
  set best_distance {}
  foreach member $members {
    lassign $member x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  return $best
}

# Make a net, or fail where the name is taken
proc spare_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "spare: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

set supply_nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set spare_count 0
set spare_area 0.0
set spare_names {}
foreach {unit clock pin_pattern} $spare_groups {
  lassign [spare_anchor $block $unit $pin_pattern] anchor_x anchor_y
  set clock_port [$block findBTerm $clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare: no net on clock port $clock"
  }
  set clock_net [$clock_port getNet]

  # The group's tie
  set group [string map {. _} $unit]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${group}_tielo"]
  set tie_net [spare_net $block "spare_${group}_lo"]
  [$tie findITerm $spare_tie_pin] connect $tie_net
  set cells [list $tie]

  # The gates and flops, every input on the tie, the clocks on the domain's port
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}${index}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Place the group at the anchor and tie its supply pins
  foreach inst $cells {
    foreach {pin_name supply_net} $supply_nets {
      set supply_pin [$inst findITerm $pin_name]
      if {$supply_pin ne "NULL"} {
        $supply_pin connect $supply_net
        $supply_pin setSpecial
      }
    }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
    lappend spare_names [$inst getName]
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  puts [format "spare: %-12s %2d cells at %.1f %.1f um, flops on %s" $unit [llength $cells] \
    [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y] $clock]
}
puts [format "spare: %d cells in %d groups, %.2f um2" $spare_count [expr {[llength $spare_groups] / 3}] $spare_area]
