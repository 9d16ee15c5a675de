# rb_slice scan flop swap

set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap every flop for its scan twin
# The reset synchronizers' first stages stay plain, because they sample an asynchronous pin. SI is left
# open here and wired when the chains are stitched after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue
  set plain 0
  foreach pattern $scan_keep_plain {
    if {[string match $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept [$inst getName]
    continue
  }
  # Rebuild the flop on the scan master under the same name
  # odb swaps masters only between equal pin lists, and SDFH adds SE and SI.
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $master_name]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Report the flops left plain and any flop without a scan twin
puts "scan: $swapped flops swapped for scan flops, [llength $kept] kept plain"
foreach name $kept {
  puts "scan:   plain $name"
}
set unmapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && [$inst getName] ni $kept} {
    puts "scan:   no scan twin for [$inst getName] ($master_name)"
    incr unmapped
  }
}
if {$unmapped > 0} {
  error "scan: $unmapped flops have no scan twin in the map"
}
