name,figure,value
mer8_part,bench_cycles,75873
mer8_part,bench_lost_reports,0
mer8_part,bench_report_burst_pct,100
mer8_part,bench_traffic_end_ns,539978
mer8_part,bench_traffic_start_ns,482663
mer8_part,cell_area_um2,845215
mer8_part,core_area_um2,1.57106e+06
mer8_part,die_area_um2,1.6096e+06
mer8_part,excepted_endpoints,14214
mer8_part,exceptions,19
mer8_part,hold_slack_ns,0.035431
mer8_part,max_delays_ns,47.5
mer8_part,period_ns,7.5
mer8_part,power_mw,34.8853
mer8_part,setup_slack_ns,0.096048
mer8_part,synth_cells,38752
mer8_part,timed_endpoints,40024
mer8_part,wire_length_um,1.92944e+06
mer_part,bench_cycles,59761
mer_part,bench_lost_reports,0
mer_part,bench_report_burst_pct,100
mer_part,bench_traffic_end_ns,433538
mer_part,bench_traffic_start_ns,376223
mer_part,cell_area_um2,443472
mer_part,core_area_um2,805594
mer_part,die_area_um2,833231
mer_part,excepted_endpoints,7610
mer_part,exceptions,19
mer_part,hold_slack_ns,0.043501
mer_part,max_delays_ns,47.5
mer_part,period_ns,7.5
mer_part,power_mw,18.5131
mer_part,setup_slack_ns,0.103563
mer_part,synth_cells,19822
mer_part,timed_endpoints,21165
mer_part,wire_length_um,1.04569e+06
mer_top,bench_cycles,59761
mer_top,bench_lost_reports,0
mer_top,bench_report_burst_pct,100
mer_top,bench_traffic_end_ns,433538
mer_top,bench_traffic_start_ns,376223
mer_top,cell_area_um2,285236
mer_top,core_area_um2,4.31274e+06
mer_top,die_area_um2,4.38591e+06
mer_top,excepted_endpoints,5760
mer_top,exceptions,23
mer_top,hold_slack_ns,0.071751
mer_top,max_delays_ns,47.5
mer_top,period_ns,7.5
mer_top,power_mw,82.3603
mer_top,setup_slack_ns,0.024413
mer_top,synth_cells,5809
mer_top,timed_endpoints,16440
mer_top,wire_length_um,1.42524e+06
