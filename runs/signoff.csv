name,figure,value
vsb,bench_cycles,9736
vsb,bench_drain_gbps,67.93
vsb,bench_false_hit_store_gbps,71.11
vsb,bench_load_gbps,71.11
vsb,bench_load_latency_bank0,5
vsb,bench_load_latency_bank1,5
vsb,bench_load_latency_bank2,5
vsb,bench_load_latency_bank3,5
vsb,bench_snoop_gbps,71.11
vsb,bench_store_gbps,71.11
vsb,cell_area_um2,20657.3
vsb,core_area_um2,33278.8
vsb,die_area_um2,68963.4
vsb,excepted_endpoints,188
vsb,exceptions,18
vsb,hold_slack_ns,0.003793
vsb,max_delays_ns,0.9
vsb,period_ns,0.9
vsb,power_mw,184.339
vsb,setup_slack_ns,-0.06993
vsb,synth_cells,108187
vsb,timed_endpoints,102426
vsb,wire_length_um,2.89882e+06
