name,figure,value
yerres_sched,bench_column_per_kcycle,500
yerres_sched,bench_ingress_per_kcycle,1000
yerres_sched,bench_switch_gap_lo_cycles,20
yerres_sched,cell_area_um2,8886.44
yerres_sched,core_area_um2,14822.8
yerres_sched,die_area_um2,15957
yerres_sched,excepted_endpoints,1944
yerres_sched,exceptions,19
yerres_sched,hold_slack_ns,0.00221
yerres_sched,max_delays_ns,1
yerres_sched,period_ns,1.25
yerres_sched,power_mw,57.291
yerres_sched,setup_slack_ns,0.005873
yerres_sched,synth_cells,55259
yerres_sched,timed_endpoints,51989
yerres_sched,wire_length_um,577219
