# Gray pointer bus report

set build_dir $::env(BUILD_DIR)
set report_file $::env(GRAY_REPORT)
set spef_file $::env(FINAL_SPEF)
set delay_limit 678.0
set spread_limit 150.0
if {[info exists ::env(GRAY_DELAY_LIMIT)]} {
  set delay_limit $::env(GRAY_DELAY_LIMIT)
}
if {[info exists ::env(GRAY_SPREAD_LIMIT)]} {
  set spread_limit $::env(GRAY_SPREAD_LIMIT)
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
puts "gray: read the routed design and $spef_file"

# Read the late clock arrival at a pin
# report_arrival prints the early and late arrival of each clock edge, one corner at a time.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Find each bit's source register and first synchronizer stage
set failures {}
set rows {}
foreach lane {0 1 2 3} {
  set clock [get_clocks rx_clk$lane]
  set sources {}
  set stages {}
  foreach cell [get_cells u_lane$lane.gray_q*] {
    if {[regexp {gray_q\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
      dict set sources $bit $cell
    }
  }
  foreach cell [get_cells "u_align.g_lane\[$lane\].u_gray_sync.sync_q1*"] {
    if {[regexp {sync_q1\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
      dict set stages $bit $cell
    }
  }

  # Time each bit at both corners
  # The constraint ignores clock latency, so the data path starts at 0 at the source clock pin.
  foreach corner {slow fast} {
    foreach bit {0 1 2 3} {
      if {![dict exists $sources $bit] || ![dict exists $stages $bit]} {
        lappend failures "lane $lane bit $bit: source register or first stage not found"
        continue
      }
      set clock_pin [get_pins -of_objects [dict get $sources $bit] -filter "name == CLK"]
      set data_pin [get_pins -of_objects [dict get $stages $bit] -filter "name == D"]
      set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -corner $corner]
      set latency [clock_arrival $clock_pin $clock $corner]
      if {[llength $ends] == 0 || $latency eq ""} {
        lappend failures "lane $lane bit $bit: no timed path at the $corner corner"
        continue
      }
      set path_end [lindex $ends 0]
      if {![$path_end is_path_delay]} {
        lappend failures "lane $lane bit $bit: the path has no max delay bound at the $corner corner"
      }
      set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
      lappend rows [list $corner $lane $bit $latency $delay [expr {$latency + $delay}]]
    }
  }
}

# Write the table
set report [open $report_file w]
set header [format "%-6s %4s %3s %12s %12s %12s" Corner Lane Bit "Clock (ps)" "Delay (ps)" "Arrival (ps)"]
puts $report "Gray write pointers to the first synchronizer stage, routed rb_slice"
puts $report "Delay: lane register clock pin to first stage D pin, late derates. Arrival adds the lane clock latency."
puts $report ""
puts $report $header
foreach row [lsort -index 0 -decreasing $rows] {
  puts $report [format "%-6s %4d %3d %12.1f %12.1f %12.1f" {*}$row]
}

# Judge each bus at each corner
puts $report ""
puts $report [format "%-6s %4s %18s %18s  %s" Corner Lane "Delay, limit (ps)" "Spread, limit (ps)" Result]
foreach corner {slow fast} {
  foreach lane {0 1 2 3} {
    set delays {}
    set arrivals {}
    foreach row $rows {
      if {[lindex $row 0] eq $corner && [lindex $row 1] == $lane} {
        lappend delays [lindex $row 4]
        lappend arrivals [lindex $row 5]
      }
    }
    if {[llength $delays] != 4} {
      puts $report [format "%-6s %4d %18s %18s  %s" $corner $lane - - "FAIL: [llength $delays] of 4 bits timed"]
      lappend failures "lane $lane at the $corner corner: [llength $delays] of 4 bits timed"
      continue
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set result pass
    if {$worst > $delay_limit} {
      set result FAIL
      lappend failures [format "lane %d at the %s corner: delay %.1f ps over %.1f ps" $lane $corner $worst $delay_limit]
    }
    if {$spread > $spread_limit} {
      set result FAIL
      lappend failures [format "lane %d at the %s corner: spread %.1f ps over %.1f ps" $lane $corner $spread $spread_limit]
    }
    puts $report [format "%-6s %4d %12.1f, %4.0f %12.1f, %4.0f  %s" $corner $lane $worst $delay_limit $spread $spread_limit $result]
  }
}
close $report

# Print the report and the verdict
set report [open $report_file]
puts [read $report]
close $report
foreach failure $failures {
  puts "gray: FAIL $failure"
}
if {[llength $failures]} {
  error "gray: [llength $failures] limits missed or bits untimed, see $report_file"
}
puts "gray: PASS, every bit under [format %.0f $delay_limit] ps and every bus within [format %.0f $spread_limit] ps at both corners"
