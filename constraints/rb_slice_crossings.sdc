# rb_slice clock-domain crossings

# Name the registers at each crossing
# Flat instance names. A pattern that matches nothing shows in the sign-off sdc check.
# %d stands for the lane (0 to 3).
set crossing_bound 678
set lane_gray_source   {u_lane%d.gray_q*}
set lane_gray_sync     {u_align.g_lane[%d].u_gray_sync.sync_q1*}
set lane_status_source {u_lane%d.up_q*}
set lane_status_sync   {u_align.g_lane[%d].u_up_sync.sync_q1*}
set lane_entries       {u_lane%d.g_entry*entry_q*}
set lane_reset_sync    {u_lane%d.u_rst_sync.reset_q1*}
set request_source     {u_reg_port.xfer_req*}
set request_sync       {u_req_sync.sync_q1*}
set request_held       {u_reg_port.xfer_write* u_reg_port.xfer_addr* u_reg_port.xfer_wdata*}
set ack_source         {u_reg_target.xfer_ack*}
set ack_sync           {u_reg_port.u_ack_sync.sync_q1*}
set response_held      {u_reg_target.xfer_rdata* u_reg_target.xfer_error*}
set core_status_source {core_ready*}
set core_status_sync   {u_ready_sync.sync_q1*}
set core_reset_sync    {u_core_rst_sync.reset_q1*}
set reg_reset_sync     {u_reg_rst_sync.reset_q1*}

# Lanes into the core
foreach lane {0 1 2 3} {
  set gray_source [get_cells [format $lane_gray_source $lane]]
  set gray_sync [get_cells [format $lane_gray_sync $lane]]
  set status_source [get_cells [format $lane_status_source $lane]]
  set status_sync [get_cells [format $lane_status_sync $lane]]
  set entries [get_cells [format $lane_entries $lane]]

  # Bound the Gray write pointer into its first synchronizer stage
  # One bit changes per lane word, and 678 ps keeps every bit within one core cycle of the others.
  set_max_delay $crossing_bound -ignore_clock_latency -from $gray_source -to $gray_sync
  # The lane and core clocks are asynchronous, so a hold check between them has no meaning.
  set_false_path -hold -from $gray_source -to $gray_sync

  # Bound the lane status bit into its synchronizer
  # A single bit through a two-flop synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from $status_source -to $status_sync
  # The lane and core clocks are asynchronous, so a hold check between them has no meaning.
  set_false_path -hold -from $status_source -to $status_sync

  # Bound the buffer entries read by the core
  # An entry is read only after the synchronized write pointer shows it written, at least two core cycles
  # after its last change, so the 678 ps bound only keeps the read mux within one core cycle.
  set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to [get_clocks core_clk]
  # The entry is stable while the core reads it, and the clocks are asynchronous.
  set_false_path -hold -from $entries -to [get_clocks core_clk]
}

# Register request into the core
set request_source [get_cells $request_source]
set request_sync [get_cells $request_sync]
set request_held [get_cells $request_held]

# Bound the request level into its synchronizer
# A four-phase handshake level, one bit through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_source -to $request_sync
# The register and core clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from $request_source -to $request_sync

# Bound the held write flag, address and data
# They are loaded before the request rises and held until the acknowledge returns, so the core reads them
# only when stable.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
# The fields are held across the handshake and the clocks are asynchronous.
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# Register response into the register clock
set ack_source [get_cells $ack_source]
set ack_sync [get_cells $ack_sync]
set response_held [get_cells $response_held]

# Bound the acknowledge level into its synchronizer
# A four-phase handshake level, one bit through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_source -to $ack_sync
# The core and register clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from $ack_source -to $ack_sync

# Bound the held read data and error flag
# They load only at the core edge that raises the acknowledge and are outside the core reset, so they hold until
# the next acknowledge, which the port cannot draw before it has read them through the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from $response_held -to [get_clocks reg_clk]
# The fields are held across the handshake and the clocks are asynchronous.
set_false_path -hold -from $response_held -to [get_clocks reg_clk]

# Core reset status into the register clock
set status_source [get_cells $core_status_source]
set status_sync [get_cells $core_status_sync]

# Bound the core status bit into its synchronizer
# A single bit through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_source -to $status_sync
# The core and register clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from $status_source -to $status_sync

# Reset pins into their synchronizers
foreach lane {0 1 2 3} {
  set reset_sync [get_cells [format $lane_reset_sync $lane]]
  # Bound the lane reset pin into its two-flop reset synchronizer
  # The pin is asynchronous to every clock and has no input delay.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to $reset_sync
  # An asynchronous pin has no hold relation to the clock.
  set_false_path -hold -from [get_ports rx_rst_n$lane]
}

# Bound the core reset pin into its two-flop reset synchronizer
# The pin is asynchronous to every clock and has no input delay.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells $core_reset_sync]
# An asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n]

# Bound the register reset pin into its two-flop reset synchronizer
# The pin is asynchronous to every clock and has no input delay.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells $reg_reset_sync]
# An asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports reg_rst_n]
