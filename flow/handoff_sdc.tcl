# rb_slice stand-alone constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set step $::env(HANDOFF_SDC_STEP)
set mode $::env(HANDOFF_SDC_MODE)
set corner $::env(HANDOFF_SDC_CORNER)
if {$step ni {measure write check} || $mode ni {func shift} || $corner ni {slow fast}} {
  error "handoff_sdc: HANDOFF_SDC_STEP must be measure, write or check, HANDOFF_SDC_MODE func or shift and HANDOFF_SDC_CORNER slow or fast"
}
set handoff_dir [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set work_dir [file join $build_dir handoff_sdc]
file mkdir $work_dir $handoff_dir
set sdc_file [file join $handoff_dir ${design}_${mode}_$corner.sdc]
if {[info exists ::env(HANDOFF_SDC_FILE)]} {
  set sdc_file $::env(HANDOFF_SDC_FILE)
}
set tolerance 1.0

# Port groups and their pins
set port_groups {
  "lane 0 inputs"     in  {rx_data0* rx_marker0}
  "lane 1 inputs"     in  {rx_data1* rx_marker1}
  "lane 2 inputs"     in  {rx_data2* rx_marker2}
  "lane 3 inputs"     in  {rx_data3* rx_marker3}
  "tool-port outputs" out {tp_data* tp_valid* tp_last*}
  "tp_ready inputs"   in  {tp_ready*}
  "register inputs"   in  {reg_req reg_write reg_addr* reg_wdata*}
  "register outputs"  out {reg_ack reg_error reg_rdata*}
  "scan inputs"       in  {scan_in*}
  "scan outputs"      out {scan_out*}
  "reset inputs"      in  {core_rst_n rx_rst_n* reg_rst_n}
}
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# Load the design at one corner
proc load_design {corner} {
  define_corners $corner
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CELL_LIBS) {
    if {$corner eq "fast"} {
      set lib [string map {_SS_ _FF_} $lib]
    }
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(HANDOFF_DB)
}

# Worst slack of the paths that the options select, or "none"
proc worst_slack {check args} {
  set worst none
  foreach path_end [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of every port group and clock
# Clock rows cover register-to-register paths only, so that they do not depend on the port budgets.
proc measure_slacks {} {
  set rows {}
  set register_clock_pins [all_registers -clock_pins]
  foreach crpr {on off} {
    set ::sta_crpr_enabled [expr {$crpr eq "on"}]
    foreach {name direction patterns} $::port_groups {
      set ports [get_ports $patterns]
      if {![llength $ports]} {
        error "handoff_sdc: no port matches $patterns"
      }
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      foreach check {max min} {
        lappend rows [list $name $check $crpr [worst_slack $check $option $ports]]
      }
    }
    foreach clock $::clocks {
      set data_pins [all_registers -clock $clock -data_pins]
      foreach check {max min} {
        lappend rows [list $clock $check $crpr [worst_slack $check -from $register_clock_pins -to $data_pins]]
      }
    }
  }
  set ::sta_crpr_enabled 1
  return $rows
}

proc figure {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.3f $slack]
}

# Early and late rising arrival of a clock at a register clock pin, derates included
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_sdc: no arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

# Split a written SDC into its header comments and its commands
proc sdc_body {text} {
  set lines [split $text \n]
  while {[llength $lines] && [string match #* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  return [join $lines \n]
}

set reference_pattern {-clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] }

if {$step eq "measure"} {
  load_design $corner

  # Read the constraints of the mode as sign-off does
  set ::clock_tree_built 1
  read_sdc [file join $flow_dir .. constraints ${design}_$mode.sdc]
  read_spef -corner $corner $::env(HANDOFF_SPEF)
  puts "handoff_sdc: read $::env(HANDOFF_DB), $::env(HANDOFF_SPEF) and the $mode constraints at the $corner corner"

  # Write the constraints as the timer holds them
  set raw_file [file join $work_dir ${mode}_$corner.sdc]
  write_sdc $raw_file
  set body [sdc_body [read_file $raw_file]]

  # Measure the arrival at each reference register
  set references {}
  foreach line [split $body \n] {
    if {![regexp -- $reference_pattern $line -> clock options pin]} {
      continue
    }
    if {[dict exists $references $clock] && [dict get $references $clock pin] ne $pin} {
      error "handoff_sdc: $clock has budgets against both [dict get $references $clock pin] and $pin"
    }
    dict set references $clock pin $pin
  }
  if {![dict size $references]} {
    error "handoff_sdc: no port budget has a reference pin, so the clock tree was not seen"
  }
  dict for {clock entry} $references {
    lassign [clock_arrival [get_pins [dict get $entry pin]] $clock $corner] early late
    dict set references $clock early $early
    dict set references $clock late $late
    dict set references $clock mean [mean_clock_arrival $clock $corner]
    puts [format "handoff_sdc: %-8s %s early %.3f late %.3f, mean of the registers %.3f ps" $clock \
      [dict get $entry pin] $early $late [dict get $references $clock mean]]
  }
  write_file [file join $work_dir ${mode}_$corner.references] $references

  # Record the slack under the sourced constraints
  set rows [measure_slacks]
  write_file [file join $work_dir ${mode}_$corner.slack] [join $rows \n]
  puts "handoff_sdc: recorded [llength $rows] slack figures"
}

if {$step eq "write"} {
  set bodies {}
  foreach side_corner {slow fast} {
    dict set bodies $side_corner [sdc_body [read_file [file join $work_dir ${mode}_$side_corner.sdc]]]
  }
  set references [read_file [file join $work_dir ${mode}_$corner.references]]

  # Compare the two corners' constraints apart from the reference pins
  set plain {}
  foreach side_corner {slow fast} {
    dict set plain $side_corner [regsub -all {\-reference_pin \[get_pins \{[^\}]+\}\] } [dict get $bodies $side_corner] {}]
  }
  if {[dict get $plain slow] ne [dict get $plain fast]} {
    error "handoff_sdc: the $mode constraints differ between the corners in more than their reference pins"
  }

  # Resolve each reference pin to its arrival at this corner
  # As the timer does with a reference pin, an input takes the late arrival for -max and the early one for -min,
  # and an output's required time takes the early arrival for -max and the late one for -min.
  set lines {}
  set resolved 0
  foreach line [split [dict get $bodies $corner] \n] {
    if {![regexp -- $reference_pattern $line -> clock options pin]} {
      lappend lines $line
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction delay rest]} {
      error "handoff_sdc: cannot read '$line'"
    }
    set sides {}
    foreach side {min max} {
      if {[string first "-$side " $rest] >= 0} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $rest {} rest
    regsub -all { -(min|max)\M} $rest {} rest
    foreach side $sides {
      set edge [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]
      set arrival [dict get $references $clock $edge]
      if {$direction eq "input"} {
        set value [expr {$delay + $arrival}]
      } else {
        set value [expr {$delay - $arrival}]
      }
      lappend lines [format "set_%s_delay %.4f -%s %s" $direction $value $side $rest]
      incr resolved
    }
  }
  set body [join $lines \n]
  if {[regexp -line {^\s*source\M|-reference_pin} $body]} {
    error "handoff_sdc: a source command or reference pin is left in the $mode constraints"
  }

  # Write the header and the constraints
  set corner_name [expr {$corner eq "slow" ? "slow corner (SS)" : "fast corner (FF)"}]
  set header [list "# $design [expr {$mode eq "func" ? "functional" : "scan shift"}] mode at the $corner_name, stand-alone constraints" \
    "#" \
    "# Written from $::env(HANDOFF_DB) and $::env(HANDOFF_SPEF) by the timer, from constraints/${design}_$mode.sdc." \
    "# Use this file only for timing at the $corner_name, setup and hold. Port budgets count from the clock arrival" \
    "# at a register near the mean arrival of its clock, read at this corner in a session with only this corner" \
    "# loaded, 5% derates included. An input adds the late arrival to -max and the early arrival to -min, and an" \
    "# output subtracts the early arrival from -max and the late arrival from -min." \
    "#" \
    [format "# %-8s %-6s %-44s %10s %10s %10s" Clock Corner "Reference register" "Early ps" "Late ps" "Mean ps"]]
  dict for {clock entry} $references {
    lappend header [format "# %-8s %-6s %-44s %10.2f %10.2f %10.2f" $clock $corner [dict get $entry pin] \
      [dict get $entry early] [dict get $entry late] [dict get $entry mean]]
  }
  lappend header "#" "# The mean is over the clock's registers, midway between early and late arrival." ""
  write_file $sdc_file "[join $header \n]\n$body"
  puts "handoff_sdc: wrote $sdc_file, $resolved port budgets resolved"
}

if {$step eq "check"} {
  load_design $corner

  # Read the written constraints alone
  read_sdc $sdc_file
  read_spef -corner $corner $::env(HANDOFF_SPEF)
  puts "handoff_sdc: read $sdc_file at the $corner corner"

  # Compare with the slack under the sourced constraints
  # Every port group is compared for setup and hold at this corner. Clock reconvergence credit between the
  # reference register and a port register cannot be written as a number, so port groups are compared with
  # the credit off, and with it on the written constraints may only be more pessimistic.
  set expected {}
  foreach row [split [read_file [file join $work_dir ${mode}_$corner.slack]] \n] {
    lassign $row name check crpr slack
    dict set expected [list $name $check $crpr] $slack
  }
  set port_names {}
  foreach {name direction patterns} $port_groups {
    lappend port_names $name
  }
  set failures 0
  set compared 0
  puts [format "%-18s %-5s %-5s %12s %12s %9s  %s" Group Check CRPR "Sourced ps" "Written ps" "Diff ps" Result]
  foreach row [measure_slacks] {
    lassign $row name check crpr slack
    set key [list $name $check $crpr]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set is_port [expr {$name in $port_names}]
    if {!$is_port && $crpr eq "off"} {
      continue
    }
    if {![dict exists $expected $key]} {
      error "handoff_sdc: no recorded slack for $name $label at the $corner corner"
    }
    set sourced [dict get $expected $key]
    incr compared
    if {$sourced eq "none" || $slack eq "none"} {
      set result [expr {$sourced eq $slack ? "pass" : "FAIL"}]
      set difference -
    } else {
      set difference [format %.3f [expr {$slack - $sourced}]]
      if {$is_port && $crpr eq "on"} {
        set result [expr {$difference <= $tolerance ? "pass" : "FAIL"}]
      } else {
        set result [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
      }
    }
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "%-18s %-5s %-5s %12s %12s %9s  %s" $name $label $crpr [figure $sourced] [figure $slack] $difference $result]
  }
  if {$failures} {
    error "handoff_sdc: FAIL, $failures of $compared slack figures of $sdc_file at the $corner corner differ by more than $tolerance ps"
  }
  puts "handoff_sdc: PASS, $compared slack figures of $sdc_file at the $corner corner within $tolerance ps"
}
