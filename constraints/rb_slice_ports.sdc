# rb_slice port budgets

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl

# Lanes
foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival rx_clk$lane]
  set lane_inputs [get_ports [list rx_data$lane* rx_marker$lane]]
  set_input_delay {*}$lane_clock -max 576 $lane_inputs
  set_input_delay {*}$lane_clock -min 40 $lane_inputs
}

# Tool ports
set core_clock [at_mean_arrival core_clk]
set tool_outputs [get_ports {tp_data* tp_valid* tp_last*}]
set_output_delay {*}$core_clock -max 270 $tool_outputs
set_output_delay {*}$core_clock -min 0 $tool_outputs
set_input_delay {*}$core_clock -max 305 [get_ports tp_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports tp_ready*]

# Register port
set reg_clock [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata*}]
set_input_delay {*}$reg_clock -max 5000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan ports
# Chains 0 to 15 shift on core_clk, 16 to 19 on rx_clk0 to rx_clk3 and 20 on reg_clk. Each scan port gets a
# quarter of its chain's period, which leaves the tester 7.5 ns in shift.
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain < 16} {
    set chain_clock core_clk
    set chain_period $core_period
  } elseif {$chain < 20} {
    set chain_clock rx_clk[expr {$chain - 16}]
    set chain_period $lane_period
  } else {
    set chain_clock reg_clk
    set chain_period $reg_period
  }
  set scan_clock [at_mean_arrival $chain_clock]
  set_input_delay {*}$scan_clock -max [expr {0.25 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_clock -max [expr {0.25 * $chain_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
