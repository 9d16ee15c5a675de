# rb_slice layout constraints

set core_period 677.9
set lane_period 1279.8
set reg_period 10000.0
source [file join [file dirname [info script]] rb_slice_clocks.sdc]

# scan_en has no case analysis here, so that placement and repair see the functional and the shift paths
# together and hold repair covers the chains. The two sign-off modes fix it at 0 and 1.

source [file join [file dirname [info script]] rb_slice_ports.sdc]
source [file join [file dirname [info script]] rb_slice_crossings.sdc]
