# rb_slice power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails follow the rows, M5 and M6 straps pick them up, M7 joins M6 to the M8 and M9 mesh,
# and the M9 straps are the block's supply pins. M5, M6, M8 and M9 start a quarter pitch in, so that
# both nets have a strap within a quarter pitch of each core edge.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts as the kit's deck wants; the default via arrays break its spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Build the bank grids
# M5 straps land on the macros' M4 supply pins. M6 runs at a wider pitch above them, because M6 is the
# only layer on which signals cross a bank from west to east.
define_pdn_grid -name banks -macro -cells {fakeram7_256x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 2}]
add_pdn_stripe -grid banks -layer M6 -width $m6_width -pitch $m6_macro_pitch -offset [expr {$m6_macro_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Build the register-file grids
# A register file is too narrow to be sure of both nets among the core's M7 straps, so its grid carries
# M7 straps of its own up to the M8 mesh. Its whole current, about 11 mA, enters through the narrow
# column of straps over it, so M5, M6 and M7 run denser there than over the core.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $m5_regfile_width -pitch $m5_regfile_pitch \
  -offset [expr {$m5_regfile_pitch / 4}]
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -pitch $m6_regfile_pitch -offset [expr {$m6_regfile_pitch / 4}]
add_pdn_stripe -grid regfiles -layer M7 -width $m7_width -pitch $m7_regfile_pitch -offset [expr {$m7_regfile_pitch / 4}]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# Check that every macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
