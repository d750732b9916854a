name,figure,value
strip,bench_mframes_per_s,4.4091
strip,cell_area_um2,6346.22
strip,core_area_um2,294641
strip,die_area_um2,300486
strip,excepted_endpoints,1570
strip,exceptions,10
strip,hold_slack_ns,0.001883
strip,max_delays_ns,26.2077
strip,period_ns,0.9372
strip,power_mw,1051.78
strip,setup_slack_ns,0.004237
strip,synth_cells,29221
strip,timed_endpoints,40194
strip,wire_length_um,864631
tile,bench_mframes_per_s,4.4091
tile,cell_area_um2,12831.6
tile,core_area_um2,30193.4
tile,die_area_um2,30950.4
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008666
tile,period_ns,0.9372
tile,power_mw,128.331
tile,setup_slack_ns,0.004256
tile,synth_cells,80883
tile,timed_endpoints,57640
tile,wire_length_um,482887
