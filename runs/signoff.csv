name,figure,value
grasmere_sts,bench_segment_cycles,65536
grasmere_sts,cell_area_um2,4852.54
grasmere_sts,core_area_um2,195848
grasmere_sts,die_area_um2,199927
grasmere_sts,excepted_endpoints,5173
grasmere_sts,exceptions,10
grasmere_sts,hold_slack_ns,0.003783
grasmere_sts,max_delays_ns,3.0048
grasmere_sts,period_ns,1.0016
grasmere_sts,power_mw,98.9583
grasmere_sts,setup_slack_ns,0.006454
grasmere_sts,synth_cells,28071
grasmere_sts,timed_endpoints,28790
grasmere_sts,wire_length_um,351025
sts_tile,bench_segment_cycles,65536
sts_tile,cell_area_um2,3376.82
sts_tile,core_area_um2,6247.38
sts_tile,die_area_um2,6739.6
sts_tile,excepted_endpoints,2792
sts_tile,exceptions,1
sts_tile,hold_slack_ns,0.007216
sts_tile,period_ns,1.0016
sts_tile,power_mw,5.24403
sts_tile,setup_slack_ns,0.011816
sts_tile,synth_cells,24811
sts_tile,timed_endpoints,14038
sts_tile,wire_length_um,169352
