name,figure,value
ink_compositor,bench_cycles,112609
ink_compositor,bench_insert_rate_pct,100
ink_compositor,bench_pixel_rate_pct,100
ink_compositor,bench_span_rate_pct,100
ink_compositor,cell_area_um2,12794.6
ink_compositor,core_area_um2,51692.6
ink_compositor,die_area_um2,53799.5
ink_compositor,excepted_endpoints,3835
ink_compositor,exceptions,51
ink_compositor,hold_slack_ns,-0.001621
ink_compositor,max_delays_ns,0.7
ink_compositor,period_ns,0.8888
ink_compositor,power_mw,94.574
ink_compositor,setup_slack_ns,0.001424
ink_compositor,synth_cells,86439
ink_compositor,timed_endpoints,92887
ink_compositor,wire_length_um,693242
