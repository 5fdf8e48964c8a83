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
ola_top,bench_zone_cycles,6845
ola_top,cell_area_um2,4219.32
ola_top,core_area_um2,65404.2
ola_top,die_area_um2,66518.4
ola_top,excepted_endpoints,0
ola_top,exceptions,2
ola_top,hold_slack_ns,0.005491
ola_top,period_ns,0.889
ola_top,power_mw,68.8943
ola_top,setup_slack_ns,0.041106
ola_top,synth_cells,23552
ola_top,timed_endpoints,24742
ola_top,wire_length_um,309490
ola_top_clip,bench_zone_cycles,6845
ola_top_clip,cell_area_um2,4031.22
ola_top_clip,core_area_um2,65404.2
ola_top_clip,die_area_um2,66518.4
ola_top_clip,excepted_endpoints,0
ola_top_clip,exceptions,2
ola_top_clip,hold_slack_ns,0.005183
ola_top_clip,period_ns,0.889
ola_top_clip,power_mw,114.638
ola_top_clip,setup_slack_ns,0.008039
ola_top_clip,synth_cells,23467
ola_top_clip,timed_endpoints,24706
ola_top_clip,wire_length_um,309586
