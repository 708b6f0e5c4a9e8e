name,figure,value
luma_upscaler,bench_bist_cycles,2562
luma_upscaler,bench_cycles,134491
luma_upscaler,bench_out_pixels_per_kcycle,1000
luma_upscaler,bench_window_latency_cycles,25
luma_upscaler,cell_area_um2,11726.4
luma_upscaler,core_area_um2,45781.3
luma_upscaler,die_area_um2,47664.6
luma_upscaler,excepted_endpoints,3298
luma_upscaler,exceptions,16
luma_upscaler,hold_slack_ns,0.002376
luma_upscaler,max_delays_ns,1
luma_upscaler,multicycles,7
luma_upscaler,period_ns,1
luma_upscaler,power_mw,45.6236
luma_upscaler,setup_slack_ns,0.005243
luma_upscaler,synth_cells,76492
luma_upscaler,timed_endpoints,63430
luma_upscaler,wire_length_um,471967
luma_upscaler_eco,bench_bist_cycles,2562
luma_upscaler_eco,bench_cycles,134491
luma_upscaler_eco,bench_out_pixels_per_kcycle,1000
luma_upscaler_eco,bench_window_latency_cycles,25
luma_upscaler_eco,cell_area_um2,11726.5
luma_upscaler_eco,core_area_um2,45781.3
luma_upscaler_eco,die_area_um2,47664.6
luma_upscaler_eco,excepted_endpoints,3298
luma_upscaler_eco,exceptions,16
luma_upscaler_eco,hold_slack_ns,0.007272
luma_upscaler_eco,max_delays_ns,1
luma_upscaler_eco,multicycles,7
luma_upscaler_eco,period_ns,1
luma_upscaler_eco,power_mw,45.6267
luma_upscaler_eco,setup_slack_ns,0.005953
luma_upscaler_eco,synth_cells,76426
luma_upscaler_eco,timed_endpoints,63430
luma_upscaler_eco,wire_length_um,472372
