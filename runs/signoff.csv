name,figure,value
rb_slice,bench_egress_gbps,799.72
rb_slice,cell_area_um2,19859.8
rb_slice,core_area_um2,66643.1
rb_slice,die_area_um2,68923.9
rb_slice,excepted_endpoints,2508
rb_slice,exceptions,24
rb_slice,hold_slack_ns,0.007378
rb_slice,max_delays_ns,0.678
rb_slice,period_ns,0.6779
rb_slice,power_mw,185.662
rb_slice,setup_slack_ns,0.018742
rb_slice,synth_cells,85389
rb_slice,timed_endpoints,150520
rb_slice,wire_length_um,1.52016e+06
