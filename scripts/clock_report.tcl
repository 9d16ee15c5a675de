# Clock tree report

set build_dir $::env(BUILD_DIR)
set spef_file $::env(FINAL_SPEF)
set insertion_limit 380.0
set skew_limit 60.0
set port_limit 30.0
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit PORT_OFFSET_LIMIT port_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set_thread_count $::env(THREADS)

# Read the slow and fast corners
# The platform has one set of extraction rules, so both corners read the same SPEF.
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints rb_slice_func.sdc]
read_spef $spef_file
puts "clock: read the routed design and $spef_file"

# Measure the tree without derates
# The limits apply to the tree itself. OCV is charged in the timing checks.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read the early and late rising clock arrival at a pin
# report_arrival prints them for each clock edge, one corner at a time.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

# Collect the sinks of each clock
# Registers and macro clock pins are sinks. Clock gates belong to the tree.
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}
set failures {}
set sinks {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk rclk wclk} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {[llength $pin]} {
        lappend macro_pins $pin
      }
    }
  }
}
foreach clock $clocks {
  dict set sinks $clock {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      dict lappend sinks $clock [list $pin register]
    }
  }
}
puts "clock: [llength $macro_pins] macro clock pins"

# Time every sink at both corners
set arrivals {}
set macro_timed {}
foreach corner {slow fast} {
  foreach clock $clocks {
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin kind
      set times [clock_arrival $pin $clock $corner]
      if {$times eq ""} {
        lappend failures "no arrival of $clock at [get_full_name $pin] at the $corner corner"
        continue
      }
      dict set arrivals $corner $clock [get_full_name $pin] [list $kind {*}$times]
    }
    foreach pin $macro_pins {
      set times [clock_arrival $pin $clock $corner]
      if {$times ne ""} {
        dict set arrivals $corner $clock [get_full_name $pin] [list macro {*}$times]
        dict set macro_timed $corner [get_full_name $pin] $clock
      }
    }
    set count 0
    if {[dict exists $arrivals $corner $clock]} {
      set count [dict size [dict get $arrivals $corner $clock]]
    }
    puts "clock: $corner corner, $clock, $count sinks timed"
  }
}
foreach corner {slow fast} {
  foreach pin $macro_pins {
    if {![dict exists $macro_timed $corner [get_full_name $pin]]} {
      lappend failures "no clock reaches the macro pin [get_full_name $pin] at the $corner corner"
    }
  }
}
if {[llength $macro_pins] == 0} {
  lappend failures "no macro clock pins found"
}

# Report insertion delay and skew
# The earliest early arrival and the latest late arrival bound them.
puts ""
puts "Insertion delay and skew over all sinks, without derates"
puts [format "%-6s %-9s %9s %7s %11s %11s %10s %s" Corner Clock Registers Macros "Min (ps)" "Max (ps)" "Skew (ps)" Result]
foreach corner {slow fast} {
  foreach clock $clocks {
    set registers 0
    set macros 0
    set early_times {}
    set late_times {}
    if {[dict exists $arrivals $corner $clock]} {
      dict for {name entry} [dict get $arrivals $corner $clock] {
        lassign $entry kind early late
        if {$kind eq "macro"} {
          incr macros
        } else {
          incr registers
        }
        lappend early_times $early
        lappend late_times $late
      }
    }
    if {$registers == 0} {
      puts [format "%-6s %-9s %9d %7d %11s %11s %10s %s" $corner $clock 0 $macros - - - "FAIL: no registers"]
      lappend failures "$clock has no timed registers at the $corner corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$early_times]
    set high [tcl::mathfunc::max {*}$late_times]
    set skew [expr {$high - $low}]
    set result pass
    if {$high > $insertion_limit} {
      set result FAIL
      lappend failures [format "%s at the %s corner: insertion %.1f ps over %.1f ps" $clock $corner $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set result FAIL
      lappend failures [format "%s at the %s corner: skew %.1f ps over %.1f ps" $clock $corner $skew $skew_limit]
    }
    puts [format "%-6s %-9s %9d %7d %11.1f %11.1f %10.1f %s" $corner $clock $registers $macros $low $high $skew $result]
  }
}

# Find the registers on port paths
# Each timed path from an input port ends at a register, and each path to an output starts at one.
proc port_registers {pins direction} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $pins -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set names {}
  foreach path_end $ends {
    if {$direction eq "in"} {
      set cell [[$path_end endpoint] instance]
    } else {
      set cell [[$path_end startpoint] instance]
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} {
      lappend names [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $names]
}
set interfaces {}
foreach lane {0 1 2 3} {
  lappend interfaces "lane $lane inputs" rx_clk$lane [port_registers [get_ports "rx_data$lane* rx_marker$lane"] in]
}
lappend interfaces "tool-port outputs" core_clk [port_registers [get_ports {tp_data* tp_valid* tp_last*}] out]
lappend interfaces "tp_ready inputs" core_clk [port_registers [get_ports tp_ready*] in]
lappend interfaces "register inputs" reg_clk [port_registers [get_ports {reg_req reg_write reg_addr* reg_wdata*}] in]
lappend interfaces "register outputs" reg_clk [port_registers [get_ports {reg_ack reg_error reg_rdata*}] out]

# Report port registers against the mean arrival of their clock's registers
puts ""
# The arrival of each register is the midpoint of its early and late arrivals.
puts "Registers on port paths against the mean clock arrival at the clock's registers, without derates"
puts [format "%-6s %-18s %-9s %9s %10s %12s %s" Corner Interface Clock Registers "Mean (ps)" "Worst (ps)" Result]
foreach corner {slow fast} {
  foreach {interface clock names} $interfaces {
    set register_times {}
    dict for {name entry} [dict get $arrivals $corner $clock] {
      lassign $entry kind early late
      if {$kind eq "register"} {
        lappend register_times [expr {($early + $late) / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set worst 0.0
    set worst_name ""
    set missing 0
    foreach name $names {
      if {![dict exists $arrivals $corner $clock $name]} {
        incr missing
        continue
      }
      lassign [dict get $arrivals $corner $clock $name] kind early late
      set offset [expr {($early + $late) / 2.0 - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    set result pass
    if {[llength $names] == 0 || $missing > 0} {
      set result FAIL
      lappend failures "$interface: [llength $names] registers found, $missing without an arrival of $clock at the $corner corner"
    } elseif {abs($worst) > $port_limit} {
      set result FAIL
      lappend failures [format "%s at the %s corner: %s is %+.1f ps from the mean, over %.1f ps" $interface $corner \
        $worst_name $worst $port_limit]
    }
    puts [format "%-6s %-18s %-9s %9d %10.1f %+12.1f %s" $corner $interface $clock [llength $names] $mean $worst $result]
  }
}
puts ""

# Give the verdict
foreach failure $failures {
  puts "clock: FAIL $failure"
}
if {[llength $failures]} {
  error "clock: [llength $failures] limits missed or sinks untimed"
}
puts [format "clock: PASS, insertion at most %.0f ps, skew at most %.0f ps and port registers within %.0f ps of the mean at both corners" \
  $insertion_limit $skew_limit $port_limit]
