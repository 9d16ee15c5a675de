rtl/rb_pkg.sv
rtl/rb_sync.sv
rtl/rb_reset_sync.sv
rtl/rb_clock_gate.sv
rtl/rb_sram_256x256.sv
rtl/rb_regfile_128x64.sv
rtl/rb_regfile_64x64.sv
rtl/rb_lane_fe.sv
rtl/rb_lane_align.sv
rtl/rb_cell_pack.sv
rtl/rb_classifier.sv
rtl/rb_admission.sv
rtl/rb_free_list.sv
rtl/rb_bank.sv
rtl/rb_link.sv
rtl/rb_desc_queue.sv
rtl/rb_egress_sched.sv
rtl/rb_egress_port.sv
rtl/rb_counters.sv
rtl/rb_reg_port.sv
rtl/rb_reg_target.sv
rtl/rb_slice.sv
