name,figure,value
dmr_tile,bench_latency_cycles,23
dmr_tile,bench_samples_per_kclk,8000
dmr_tile,cell_area_um2,5744.55
dmr_tile,core_area_um2,7372.11
dmr_tile,die_area_um2,7425.54
dmr_tile,excepted_endpoints,0
dmr_tile,exceptions,2
dmr_tile,hold_slack_ns,0.009492
dmr_tile,period_ns,0.714
dmr_tile,power_mw,35.0109
dmr_tile,setup_slack_ns,0.012324
dmr_tile,synth_cells,34042
dmr_tile,timed_endpoints,28798
dmr_tile,wire_length_um,137052
dmr_tile_eco,bench_latency_cycles,23
dmr_tile_eco,bench_samples_per_kclk,8000
dmr_tile_eco,cell_area_um2,5744.55
dmr_tile_eco,core_area_um2,7372.11
dmr_tile_eco,die_area_um2,7425.54
dmr_tile_eco,excepted_endpoints,0
dmr_tile_eco,exceptions,2
dmr_tile_eco,hold_slack_ns,0.009976
dmr_tile_eco,period_ns,0.714
dmr_tile_eco,power_mw,34.6731
dmr_tile_eco,setup_slack_ns,0.01189
dmr_tile_eco,synth_cells,34042
dmr_tile_eco,timed_endpoints,28798
dmr_tile_eco,wire_length_um,137052
souris_dmr,bench_latency_cycles,23
souris_dmr,bench_samples_per_kclk,8000
souris_dmr,cell_area_um2,5491.51
souris_dmr,core_area_um2,20827.2
souris_dmr,die_area_um2,85996.3
souris_dmr,excepted_endpoints,0
souris_dmr,exceptions,2
souris_dmr,hold_slack_ns,0.013461
souris_dmr,period_ns,0.714
souris_dmr,power_mw,398.416
souris_dmr,setup_slack_ns,0.00685
souris_dmr,synth_cells,18353
souris_dmr,timed_endpoints,36150
souris_dmr,wire_length_um,658978
souris_dmr_eco,bench_latency_cycles,23
souris_dmr_eco,bench_samples_per_kclk,8000
souris_dmr_eco,cell_area_um2,5491.51
souris_dmr_eco,core_area_um2,20827.2
souris_dmr_eco,die_area_um2,85996.3
souris_dmr_eco,excepted_endpoints,0
souris_dmr_eco,exceptions,2
souris_dmr_eco,hold_slack_ns,0.013467
souris_dmr_eco,period_ns,0.714
souris_dmr_eco,power_mw,395.235
souris_dmr_eco,setup_slack_ns,0.00684
souris_dmr_eco,synth_cells,18353
souris_dmr_eco,timed_endpoints,36150
souris_dmr_eco,wire_length_um,658978
