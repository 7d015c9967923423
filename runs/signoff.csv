name,figure,value
songlark_hdn,bench_latency_excess_cycles,1673
songlark_hdn,bench_pause_latency_excess_cycles,1622
songlark_hdn,bench_pause_wait_cycles,1352
songlark_hdn,bench_pixel_cycles,326
songlark_hdn,cell_area_um2,4933.3
songlark_hdn,core_area_um2,95670.9
songlark_hdn,die_area_um2,95670.9
songlark_hdn,excepted_endpoints,336
songlark_hdn,exceptions,25
songlark_hdn,hold_slack_ns,0.010074
songlark_hdn,max_delays_ns,1.25
songlark_hdn,period_ns,1.25
songlark_hdn,power_mw,91.1619
songlark_hdn,setup_slack_ns,0.032728
songlark_hdn,synth_cells,26488
songlark_hdn,timed_endpoints,37916
songlark_hdn,wire_length_um,654814
songlark_hdn_800,bench_latency_excess_cycles,1673
songlark_hdn_800,bench_pause_latency_excess_cycles,1622
songlark_hdn_800,bench_pause_wait_cycles,1352
songlark_hdn_800,bench_pixel_cycles,326
songlark_hdn_800,cell_area_um2,5139.64
songlark_hdn_800,core_area_um2,95670.9
songlark_hdn_800,die_area_um2,95670.9
songlark_hdn_800,excepted_endpoints,336
songlark_hdn_800,exceptions,26
songlark_hdn_800,hold_slack_ns,0.019748
songlark_hdn_800,max_delays_ns,1.25
songlark_hdn_800,period_ns,1.25
songlark_hdn_800,power_mw,91.5121
songlark_hdn_800,setup_slack_ns,0.051373
songlark_hdn_800,synth_cells,26199
songlark_hdn_800,timed_endpoints,32156
songlark_hdn_800,wire_length_um,652351
songlark_hdn_800_lp,bench_latency_excess_cycles,1673
songlark_hdn_800_lp,bench_pause_latency_excess_cycles,1622
songlark_hdn_800_lp,bench_pause_wait_cycles,1352
songlark_hdn_800_lp,bench_pixel_cycles,326
songlark_hdn_800_lp,cell_area_um2,5162.06
songlark_hdn_800_lp,core_area_um2,95670.9
songlark_hdn_800_lp,die_area_um2,95670.9
songlark_hdn_800_lp,excepted_endpoints,336
songlark_hdn_800_lp,exceptions,25
songlark_hdn_800_lp,hold_slack_ns,0.019614
songlark_hdn_800_lp,max_delays_ns,1.25
songlark_hdn_800_lp,period_ns,1.25
songlark_hdn_800_lp,power_mw,59.199
songlark_hdn_800_lp,setup_slack_ns,0.051481
songlark_hdn_800_lp,synth_cells,26169
songlark_hdn_800_lp,timed_endpoints,38512
songlark_hdn_800_lp,wire_length_um,654812
songlark_hdn_800_metal,bench_latency_excess_cycles,1673
songlark_hdn_800_metal,bench_pause_latency_excess_cycles,1622
songlark_hdn_800_metal,bench_pause_wait_cycles,1352
songlark_hdn_800_metal,bench_pixel_cycles,326
songlark_hdn_800_metal,cell_area_um2,5139.64
songlark_hdn_800_metal,core_area_um2,95670.9
songlark_hdn_800_metal,die_area_um2,95670.9
songlark_hdn_800_metal,excepted_endpoints,336
songlark_hdn_800_metal,exceptions,26
songlark_hdn_800_metal,hold_slack_ns,0.01975
songlark_hdn_800_metal,max_delays_ns,1.25
songlark_hdn_800_metal,period_ns,1.25
songlark_hdn_800_metal,power_mw,91.5136
songlark_hdn_800_metal,setup_slack_ns,0.05086
songlark_hdn_800_metal,synth_cells,25955
songlark_hdn_800_metal,timed_endpoints,32160
songlark_hdn_800_metal,wire_length_um,653129
songlark_hdn_900,bench_latency_excess_cycles,1673
songlark_hdn_900,bench_pause_latency_excess_cycles,1622
songlark_hdn_900,bench_pause_wait_cycles,1352
songlark_hdn_900,bench_pixel_cycles,326
songlark_hdn_900,cell_area_um2,5221.58
songlark_hdn_900,core_area_um2,95670.9
songlark_hdn_900,die_area_um2,95670.9
songlark_hdn_900,excepted_endpoints,336
songlark_hdn_900,exceptions,26
songlark_hdn_900,hold_slack_ns,0.019989
songlark_hdn_900,max_delays_ns,1.111
songlark_hdn_900,period_ns,1.111
songlark_hdn_900,power_mw,97.2816
songlark_hdn_900,setup_slack_ns,0.037119
songlark_hdn_900,synth_cells,26694
songlark_hdn_900,timed_endpoints,32156
songlark_hdn_900,wire_length_um,663308
songlark_hdn_900_lp,bench_latency_excess_cycles,1673
songlark_hdn_900_lp,bench_pause_latency_excess_cycles,1622
songlark_hdn_900_lp,bench_pause_wait_cycles,1352
songlark_hdn_900_lp,bench_pixel_cycles,326
songlark_hdn_900_lp,cell_area_um2,5245.52
songlark_hdn_900_lp,core_area_um2,95670.9
songlark_hdn_900_lp,die_area_um2,95670.9
songlark_hdn_900_lp,excepted_endpoints,336
songlark_hdn_900_lp,exceptions,25
songlark_hdn_900_lp,hold_slack_ns,0.019925
songlark_hdn_900_lp,max_delays_ns,1.111
songlark_hdn_900_lp,period_ns,1.111
songlark_hdn_900_lp,power_mw,61.0103
songlark_hdn_900_lp,setup_slack_ns,0.048455
songlark_hdn_900_lp,synth_cells,26487
songlark_hdn_900_lp,timed_endpoints,38512
songlark_hdn_900_lp,wire_length_um,677646
songlark_hdn_900_metal,bench_latency_excess_cycles,1673
songlark_hdn_900_metal,bench_pause_latency_excess_cycles,1622
songlark_hdn_900_metal,bench_pause_wait_cycles,1352
songlark_hdn_900_metal,bench_pixel_cycles,326
songlark_hdn_900_metal,cell_area_um2,5221.58
songlark_hdn_900_metal,core_area_um2,95670.9
songlark_hdn_900_metal,die_area_um2,95670.9
songlark_hdn_900_metal,excepted_endpoints,336
songlark_hdn_900_metal,exceptions,26
songlark_hdn_900_metal,hold_slack_ns,0.019989
songlark_hdn_900_metal,max_delays_ns,1.111
songlark_hdn_900_metal,period_ns,1.111
songlark_hdn_900_metal,power_mw,97.2833
songlark_hdn_900_metal,setup_slack_ns,0.036503
songlark_hdn_900_metal,synth_cells,27050
songlark_hdn_900_metal,timed_endpoints,32160
songlark_hdn_900_metal,wire_length_um,664440
songlark_hdn_eco,bench_latency_excess_cycles,1673
songlark_hdn_eco,bench_pause_latency_excess_cycles,1622
songlark_hdn_eco,bench_pause_wait_cycles,1352
songlark_hdn_eco,bench_pixel_cycles,326
songlark_hdn_eco,cell_area_um2,4952.68
songlark_hdn_eco,core_area_um2,95670.9
songlark_hdn_eco,die_area_um2,95670.9
songlark_hdn_eco,excepted_endpoints,336
songlark_hdn_eco,exceptions,26
songlark_hdn_eco,hold_slack_ns,0.007378
songlark_hdn_eco,max_delays_ns,1.25
songlark_hdn_eco,period_ns,1.25
songlark_hdn_eco,power_mw,91.1733
songlark_hdn_eco,setup_slack_ns,0.021364
songlark_hdn_eco,synth_cells,26199
songlark_hdn_eco,timed_endpoints,31864
songlark_hdn_eco,wire_length_um,661329
