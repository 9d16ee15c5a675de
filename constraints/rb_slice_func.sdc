# rb_slice functional mode

set core_period 677.9
set lane_period 1279.8
set reg_period 10000.0
source [file join [file dirname [info script]] rb_slice_clocks.sdc]

# Hold scan off
# Sign-off times shift paths in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rb_slice_ports.sdc]
source [file join [file dirname [info script]] rb_slice_crossings.sdc]
