name,figure,value
thp_tile,bench_idle_end_ns,1.02807e+06
thp_tile,bench_latency_cycles,18
thp_tile,bench_symbol_cycles,2048
thp_tile,bench_workload_end_ns,1.02407e+06
thp_tile,bench_workload_start_ns,982470
thp_tile,cell_area_um2,281854
thp_tile,core_area_um2,453117
thp_tile,die_area_um2,482413
thp_tile,excepted_endpoints,0
thp_tile,exceptions,1
thp_tile,hold_slack_ns,0.026921
thp_tile,period_ns,10
thp_tile,power_mw,16.9633
thp_tile,setup_slack_ns,0.234709
thp_tile,synth_cells,19389
thp_tile,timed_endpoints,10620
thp_tile,wire_length_um,736429
thp_top,bench_idle_end_ns,1.02807e+06
thp_top,bench_latency_cycles,18
thp_top,bench_symbol_cycles,2048
thp_top,bench_workload_end_ns,1.02407e+06
thp_top,bench_workload_start_ns,982470
thp_top,cell_area_um2,404631
thp_top,core_area_um2,1.02038e+07
thp_top,die_area_um2,1.07432e+07
thp_top,excepted_endpoints,3292
thp_top,exceptions,20
thp_top,hold_slack_ns,0.061142
thp_top,max_delays_ns,70
thp_top,period_ns,10
thp_top,power_mw,171.051
thp_top,setup_slack_ns,0.865645
thp_top,synth_cells,6927
thp_top,timed_endpoints,17331
thp_top,wire_length_um,6.37358e+06
thp_top-eco1,bench_idle_end_ns,1.02807e+06
thp_top-eco1,bench_latency_cycles,18
thp_top-eco1,bench_symbol_cycles,2048
thp_top-eco1,bench_workload_end_ns,1.02407e+06
thp_top-eco1,bench_workload_start_ns,982470
thp_top-eco1,cell_area_um2,398825
thp_top-eco1,core_area_um2,1.05784e+07
thp_top-eco1,die_area_um2,1.11274e+07
thp_top-eco1,excepted_endpoints,2636
thp_top-eco1,exceptions,20
thp_top-eco1,hold_slack_ns,0.080978
thp_top-eco1,max_delays_ns,70
thp_top-eco1,period_ns,10
thp_top-eco1,power_mw,198.868
thp_top-eco1,setup_slack_ns,0.514157
thp_top-eco1,synth_cells,6937
thp_top-eco1,timed_endpoints,17320
thp_top-eco1,wire_length_um,6.53525e+06
