name,figure,value
ewt_tile,bench_cycles,39507
ewt_tile,bench_rate_pct,124.18
ewt_tile,cell_area_um2,17344.9
ewt_tile,core_area_um2,83775.5
ewt_tile,die_area_um2,86294.9
ewt_tile,excepted_endpoints,336
ewt_tile,exceptions,11
ewt_tile,hold_slack_ns,0.00549
ewt_tile,max_delays_ns,0.714
ewt_tile,period_ns,0.714
ewt_tile,power_mw,106.921
ewt_tile,setup_slack_ns,0.097434
ewt_tile,synth_cells,87908
ewt_tile,timed_endpoints,104084
ewt_tile,wire_length_um,1.26936e+06
ewt_tile-1g60,bench_cycles,39496
ewt_tile-1g60,bench_rate_pct,124.21
ewt_tile-1g60,cell_area_um2,17344.9
ewt_tile-1g60,core_area_um2,83775.5
ewt_tile-1g60,die_area_um2,86294.9
ewt_tile-1g60,excepted_endpoints,336
ewt_tile-1g60,exceptions,11
ewt_tile-1g60,hold_slack_ns,0.00549
ewt_tile-1g60,max_delays_ns,0.625
ewt_tile-1g60,period_ns,0.625
ewt_tile-1g60,power_mw,115.686
ewt_tile-1g60,setup_slack_ns,0.008434
ewt_tile-1g60,synth_cells,87908
ewt_tile-1g60,timed_endpoints,104084
ewt_tile-1g60,wire_length_um,1.26936e+06
