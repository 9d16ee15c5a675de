name,figure,value
rb_slice,bench_egress_gbps,799.72
rb_slice,cell_area_um2,20023.4
rb_slice,core_area_um2,66643.1
rb_slice,die_area_um2,68923.9
rb_slice,excepted_endpoints,2508
rb_slice,exceptions,24
rb_slice,hold_slack_ns,0.009405
rb_slice,max_delays_ns,0.678
rb_slice,period_ns,0.6779
rb_slice,power_mw,184.395
rb_slice,setup_slack_ns,0.017483
rb_slice,synth_cells,85368
rb_slice,timed_endpoints,150676
rb_slice,wire_length_um,1.52405e+06
