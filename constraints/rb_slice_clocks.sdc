# rb_slice clocks

# Create the five clocks
# They are asynchronous to each other. Every path between them is bounded in the crossings file, so no clock group is set.
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Set uncertainty
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
# The factors are kept in variables, so that the flow's clock trim, which reads the tree without derates,
# can put these back.
set ::ocv_derate_early 0.95
set ::ocv_derate_late 1.05
set_timing_derate -early $::ocv_derate_early
set_timing_derate -late $::ocv_derate_late

# Derate the macros by 10%
# The kit has only a typical view of these macros, so they take twice the cells' derate.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
