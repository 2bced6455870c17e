name,figure,value
thp_tile,bench_idle_end_ns,1.02807e+06
thp_tile,bench_latency_cycles,18
thp_tile,bench_symbol_cycles,2048
thp_tile,bench_workload_end_ns,1.02407e+06
thp_tile,bench_workload_start_ns,982470
thp_tile,cell_area_um2,293447
thp_tile,core_area_um2,483080
thp_tile,die_area_um2,513312
thp_tile,excepted_endpoints,0
thp_tile,exceptions,1
thp_tile,hold_slack_ns,0.058143
thp_tile,period_ns,10
thp_tile,power_mw,21.4343
thp_tile,setup_slack_ns,0.228492
thp_tile,synth_cells,20996
thp_tile,timed_endpoints,10581
thp_tile,wire_length_um,774849
