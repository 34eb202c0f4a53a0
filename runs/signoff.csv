name,figure,value
rpe,bench_job_cycles,740
rpe,cell_area_um2,10051.5
rpe,core_area_um2,39267.6
rpe,die_area_um2,40137.2
rpe,excepted_endpoints,814
rpe,exceptions,20
rpe,hold_slack_ns,0.005343
rpe,max_delays_ns,10.909
rpe,period_ns,0.909
rpe,power_mw,88.7271
rpe,setup_slack_ns,0.01553
rpe,synth_cells,53645
rpe,timed_endpoints,51425
rpe,wire_length_um,623063
