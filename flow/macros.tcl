# rb_slice macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find one macro by master and instance name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $master_name $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-6s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Place the banks in two rows of two facing pairs
# The west macro of a pair is mirrored (MY) so that both turn their pins to the channel between them.
# Banks 0 and 1 are the north row, flush with the core's north edge, and 2 and 3 the south row, flush
# with its south edge. Bank 0 and 2 are the western pairs.
lassign [macro_size fakeram7_256x256] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set banks_east [expr {$core_urx - $east_strip}]
set banks_east [expr {$core_llx + floor(($banks_east - $core_llx) / 0.054) * 0.054}]
set banks_west [expr {$banks_east - 2 * $pair_width}]
foreach bank {0 1 2 3} {
  set pair_x [expr {$banks_west + ($bank % 2) * $pair_width}]
  if {$bank < 2} {
    set row_y [expr {$core_ury - $bank_height}]
  } else {
    set row_y $core_lly
  }
  place_fixed [find_macro fakeram7_256x256 "u_bank$bank?u_ram0?u_macro"] $pair_x $row_y MY
  place_fixed [find_macro fakeram7_256x256 "u_bank$bank?u_ram1?u_macro"] \
    [expr {$pair_x + $bank_width + $bank_channel}] $row_y R0
}

# Stack the register files west of the banks
# Their pins face west, to the centre logic. The descriptor and counter memories hang from the north
# edge and the link memories stand on the south edge, which leaves the gap between the bank rows
# open for the write data going east.
set file_x [expr {$banks_west - $regfile_gap}]
set top_y $core_ury
foreach {master_name pattern} $regfiles_north {
  lassign [macro_size $master_name] width height
  # Snap down to the M4 pitch, on which the register file pins lie.
  set top_y [expr {floor(($top_y - $height) / 0.048 + 1e-6) * 0.048}]
  place_fixed [find_macro $master_name $pattern] [expr {$file_x - $width}] $top_y R0
}
set bottom_y $core_lly
foreach {master_name pattern} $regfiles_south {
  lassign [macro_size $master_name] width height
  place_fixed [find_macro $master_name $pattern] [expr {$file_x - $width}] $bottom_y R0
  set bottom_y [expr {$bottom_y + $height}]
}

# Keep the placer out of the gaps between macro rows
# Soft blockages leave room for buffers and the clock tree but keep logic out of the routes east.
set gap_south [expr {$core_lly + $bank_height}]
set gap_north [expr {$core_ury - $bank_height}]
set blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $banks_west] [ord::microns_to_dbu [expr {$gap_south + $macro_halo}]] \
  [ord::microns_to_dbu $banks_east] [ord::microns_to_dbu [expr {$gap_north - $macro_halo}]]]
$blockage setSoft
puts [format "macros: soft blockage (%.3f, %.3f) to (%.3f, %.3f)" \
  $banks_west [expr {$gap_south + $macro_halo}] $banks_east [expr {$gap_north - $macro_halo}]]
