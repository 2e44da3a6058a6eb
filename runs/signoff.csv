name,figure,value
doris_ido,bench_idle_issue_cycles,9
doris_ido,bench_rate_256b_pct,100
doris_ido,bench_rate_64b_pct,100
doris_ido,cell_area_um2,10516
doris_ido,core_area_um2,38826.1
doris_ido,die_area_um2,40571.3
doris_ido,excepted_endpoints,1084
doris_ido,exceptions,18
doris_ido,hold_slack_ns,0.004819
doris_ido,max_delays_ns,11.25
doris_ido,period_ns,1.25
doris_ido,power_mw,95.0011
doris_ido,setup_slack_ns,0.014384
doris_ido,synth_cells,52998
doris_ido,timed_endpoints,57632
doris_ido,wire_length_um,1.02106e+06
