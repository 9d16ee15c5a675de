# rb_slice scan shift mode

set core_period 10000.0
set lane_period 10000.0
set reg_period 10000.0
source [file join [file dirname [info script]] rb_slice_clocks.sdc]

# Hold scan on
# Every chain shifts from the tester at 100 MHz with scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rb_slice_ports.sdc]
source [file join [file dirname [info script]] rb_slice_crossings.sdc]
