# rb_slice scan chain stitching

# Chains are stitched by location after the first global placement: 0 to 15 on core_clk, 16 to 19 on
# rx_clk0 to rx_clk3 and 20 on reg_clk. That step is not written yet, so every SI pin is still open and
# scan_out is still tied low.
puts "scan: chains are not stitched yet"
