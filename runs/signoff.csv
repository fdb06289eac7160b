name,figure,value
sts_tile,bench_segment_cycles,65536
sts_tile,cell_area_um2,3417.29
sts_tile,core_area_um2,5864.12
sts_tile,die_area_um2,6341.29
sts_tile,excepted_endpoints,2792
sts_tile,exceptions,1
sts_tile,hold_slack_ns,0.008932
sts_tile,period_ns,1.0016
sts_tile,power_mw,5.37892
sts_tile,setup_slack_ns,0.00478
sts_tile,synth_cells,24811
sts_tile,timed_endpoints,14038
sts_tile,wire_length_um,180555
