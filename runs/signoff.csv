name,figure,value
ink_compositor,bench_cycles,112609
ink_compositor,bench_insert_rate_pct,100
ink_compositor,bench_pixel_rate_pct,100
ink_compositor,bench_span_rate_pct,100
ink_compositor,cell_area_um2,12700
ink_compositor,core_area_um2,51692.6
ink_compositor,die_area_um2,53799.5
ink_compositor,excepted_endpoints,3826
ink_compositor,exceptions,50
ink_compositor,hold_slack_ns,0.007696
ink_compositor,max_delays_ns,0.7
ink_compositor,period_ns,0.8888
ink_compositor,power_mw,94.4008
ink_compositor,setup_slack_ns,0.001118
ink_compositor,synth_cells,86114
ink_compositor,timed_endpoints,80081
ink_compositor,wire_length_um,696369
