name,figure,value
tile,bench_mframes_per_s,4.4091
tile,cell_area_um2,12817
tile,core_area_um2,30083.8
tile,die_area_um2,30838.2
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.004682
tile,period_ns,0.9372
tile,power_mw,128.24
tile,setup_slack_ns,-0.018564
tile,synth_cells,80203
tile,timed_endpoints,57412
tile,wire_length_um,490622
