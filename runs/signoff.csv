name,figure,value
ewt_tile,bench_cycles,39507
ewt_tile,bench_rate_pct,124.18
ewt_tile,cell_area_um2,17008.3
ewt_tile,core_area_um2,83775.5
ewt_tile,die_area_um2,86294.9
ewt_tile,excepted_endpoints,332
ewt_tile,exceptions,11
ewt_tile,hold_slack_ns,0.003794
ewt_tile,max_delays_ns,0.714
ewt_tile,period_ns,0.714
ewt_tile,power_mw,159.15
ewt_tile,setup_slack_ns,0.011608
ewt_tile,synth_cells,89094
ewt_tile,timed_endpoints,102522
ewt_tile,wire_length_um,1.17019e+06
