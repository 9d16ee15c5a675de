name,figure,value
rb_slice,bench_egress_gbps,799.72
rb_slice,cell_area_um2,22440.1
rb_slice,core_area_um2,66643.1
rb_slice,die_area_um2,68923.9
rb_slice,excepted_endpoints,2508
rb_slice,exceptions,24
rb_slice,hold_slack_ns,0.008593
rb_slice,max_delays_ns,0.678
rb_slice,period_ns,0.6779
rb_slice,power_mw,234.439
rb_slice,setup_slack_ns,0.015734
rb_slice,synth_cells,115031
rb_slice,timed_endpoints,149750
rb_slice,wire_length_um,1.53854e+06
