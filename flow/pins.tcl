# rb_slice pin placement

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set track_offset 0.012
set track_pitch 0.048

# Snap a coordinate to the pin layers' track grid
proc on_track {value} {
  global track_offset track_pitch
  expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

# Spread pins evenly over a band of one vertical edge, first name at the top
proc place_edge_band {names edge top bottom} {
  global pin_layer_vertical_edge pin_length die_width
  set step [expr {($top - $bottom) / [llength $names]}]
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  set y [expr {$top - $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list $x [on_track $y]] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

proc bus_bits {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lanes on the west edge, lane 0 at the north
# Clock and reset sit in the middle of their lane's data bits.
set lane_band [expr {($core_ury - $core_lly) / 4}]
foreach lane {0 1 2 3} {
  set names [concat [bus_bits rx_data$lane 127 64] rx_clk$lane rx_rst_n$lane rx_marker$lane [bus_bits rx_data$lane 63 0]]
  set top [expr {$core_ury - $lane * $lane_band}]
  place_edge_band $names west $top [expr {$top - $lane_band}]
}

# Tool ports on the east edge, port 0 at the north
set port_band [expr {($core_ury - $core_lly) / 8}]
foreach port {0 1 2 3 4 5 6 7} {
  set names [concat [bus_bits tp_data$port 127 64] tp_valid$port tp_last$port tp_ready$port [bus_bits tp_data$port 63 0]]
  set top [expr {$core_ury - $port * $port_band}]
  place_edge_band $names east $top [expr {$top - $port_band}]
}

# South edge, west to east: core clock and reset, scan, then the register port at the centre
set south_pitch 0.96
set y [expr {$pin_length / 2}]
set x [expr {$core_llx + 2.0}]
set names [concat core_clk core_rst_n scan_en [bus_bits scan_in 0 20] [bus_bits scan_out 0 20]]
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list [on_track $x] $y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
set scan_east $x
set names [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr 11 0] [bus_bits reg_wdata 31 0] \
  reg_ack reg_error [bus_bits reg_rdata 31 0]]
set x [expr {($core_llx + $core_urx) / 2 - [llength $names] * $south_pitch / 2}]
if {$x < $scan_east} {
  error "pins: the register port would overlap the scan ports"
}
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list [on_track $x] $y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# Check that no port was missed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
