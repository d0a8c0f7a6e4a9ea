name,figure,value
afg_port,bench_desc_lost,0
afg_port,bench_desc_per_kcycle,476
afg_port,cell_area_um2,4104.44
afg_port,core_area_um2,28210.6
afg_port,die_area_um2,28481.2
afg_port,excepted_endpoints,0
afg_port,exceptions,4
afg_port,hold_slack_ns,0.006387
afg_port,period_ns,0.8
afg_port,power_mw,79.4541
afg_port,setup_slack_ns,0.006906
afg_port,synth_cells,26728
afg_port,timed_endpoints,19522
afg_port,wire_length_um,274441
afg_top,bench_desc_lost,0
afg_top,bench_desc_per_kcycle,476
afg_top,cell_area_um2,5470.42
afg_top,core_area_um2,301563
afg_top,die_area_um2,303962
afg_top,excepted_endpoints,479
afg_top,exceptions,25
afg_top,hold_slack_ns,0.01386
afg_top,max_delays_ns,0.8
afg_top,period_ns,0.8
afg_top,power_mw,654.878
afg_top,setup_slack_ns,0.009669
afg_top,synth_cells,30954
afg_top,timed_endpoints,24209
afg_top,wire_length_um,448486
