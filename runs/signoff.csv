name,figure,value
ola_tile,bench_zone_cycles,6844
ola_tile,cell_area_um2,2313.19
ola_tile,core_area_um2,3846.79
ola_tile,die_area_um2,3977.89
ola_tile,excepted_endpoints,0
ola_tile,exceptions,2
ola_tile,hold_slack_ns,0.008564
ola_tile,period_ns,0.889
ola_tile,power_mw,4.10666
ola_tile,setup_slack_ns,0.042773
ola_tile,synth_cells,15304
ola_tile,timed_endpoints,4996
ola_tile,wire_length_um,86609.8
