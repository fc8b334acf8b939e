name,figure,value
htf_sector,bench_readout_cycles,399
htf_sector,cell_area_um2,13416.9
htf_sector,core_area_um2,29863.6
htf_sector,die_area_um2,31655.2
htf_sector,excepted_endpoints,24
htf_sector,exceptions,7
htf_sector,hold_slack_ns,0.004322
htf_sector,max_delays_ns,0.709
htf_sector,period_ns,0.709
htf_sector,power_mw,87.705
htf_sector,setup_slack_ns,0.023591
htf_sector,synth_cells,73714
htf_sector,timed_endpoints,74602
htf_sector,wire_length_um,649441
htf_sector_eco1,bench_readout_cycles,399
htf_sector_eco1,cell_area_um2,13428.5
htf_sector_eco1,core_area_um2,29863.6
htf_sector_eco1,die_area_um2,31655.2
htf_sector_eco1,excepted_endpoints,24
htf_sector_eco1,exceptions,7
htf_sector_eco1,hold_slack_ns,0.002939
htf_sector_eco1,max_delays_ns,0.709
htf_sector_eco1,period_ns,0.709
htf_sector_eco1,power_mw,87.7272
htf_sector_eco1,setup_slack_ns,0.023498
htf_sector_eco1,synth_cells,73436
htf_sector_eco1,timed_endpoints,74642
htf_sector_eco1,wire_length_um,651616
htf_sector_eco2,bench_readout_cycles,399
htf_sector_eco2,cell_area_um2,13621.5
htf_sector_eco2,core_area_um2,29863.6
htf_sector_eco2,die_area_um2,31655.2
htf_sector_eco2,excepted_endpoints,24
htf_sector_eco2,exceptions,7
htf_sector_eco2,hold_slack_ns,0.002943
htf_sector_eco2,max_delays_ns,0.709
htf_sector_eco2,period_ns,0.709
htf_sector_eco2,power_mw,87.7323
htf_sector_eco2,setup_slack_ns,0.023436
htf_sector_eco2,synth_cells,73436
htf_sector_eco2,timed_endpoints,74642
htf_sector_eco2,wire_length_um,652700
htf_sector_eco3,bench_readout_cycles,399
htf_sector_eco3,cell_area_um2,13621.5
htf_sector_eco3,core_area_um2,29863.6
htf_sector_eco3,die_area_um2,31655.2
htf_sector_eco3,excepted_endpoints,24
htf_sector_eco3,exceptions,7
htf_sector_eco3,hold_slack_ns,0.002882
htf_sector_eco3,max_delays_ns,0.709
htf_sector_eco3,period_ns,0.709
htf_sector_eco3,power_mw,87.8285
htf_sector_eco3,setup_slack_ns,0.022091
htf_sector_eco3,synth_cells,72431
htf_sector_eco3,timed_endpoints,74702
htf_sector_eco3,wire_length_um,657799
htf_sector_eco4,bench_readout_cycles,391
htf_sector_eco4,cell_area_um2,13622.7
htf_sector_eco4,core_area_um2,29863.6
htf_sector_eco4,die_area_um2,31655.2
htf_sector_eco4,excepted_endpoints,16
htf_sector_eco4,exceptions,7
htf_sector_eco4,hold_slack_ns,0.002893
htf_sector_eco4,max_delays_ns,0.709
htf_sector_eco4,period_ns,0.709
htf_sector_eco4,power_mw,87.7456
htf_sector_eco4,setup_slack_ns,0.022241
htf_sector_eco4,synth_cells,72931
htf_sector_eco4,timed_endpoints,74721
htf_sector_eco4,wire_length_um,657931
htf_sector_eco5,bench_readout_cycles,393
htf_sector_eco5,cell_area_um2,13622.3
htf_sector_eco5,core_area_um2,29863.6
htf_sector_eco5,die_area_um2,31655.2
htf_sector_eco5,excepted_endpoints,16
htf_sector_eco5,exceptions,7
htf_sector_eco5,hold_slack_ns,0.002893
htf_sector_eco5,max_delays_ns,0.709
htf_sector_eco5,period_ns,0.709
htf_sector_eco5,power_mw,87.9034
htf_sector_eco5,setup_slack_ns,0.022071
htf_sector_eco5,synth_cells,72714
htf_sector_eco5,timed_endpoints,74716
htf_sector_eco5,wire_length_um,657929
