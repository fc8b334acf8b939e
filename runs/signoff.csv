name,figure,value
htf_sector,bench_readout_cycles,399
htf_sector,cell_area_um2,13455.6
htf_sector,core_area_um2,29863.6
htf_sector,die_area_um2,31655.2
htf_sector,excepted_endpoints,24
htf_sector,exceptions,8
htf_sector,hold_slack_ns,0.004885
htf_sector,max_delays_ns,0.709
htf_sector,period_ns,0.709
htf_sector,power_mw,85.7784
htf_sector,setup_slack_ns,0.012103
htf_sector,synth_cells,73714
htf_sector,timed_endpoints,60728
htf_sector,wire_length_um,651640
