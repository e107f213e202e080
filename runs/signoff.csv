name,figure,value
exm,bench_accepted_lookups_per_cycle,0.6229
exm,bench_answered_lookups_per_cycle,0.6229
exm,bench_consume_slot_share,0.01
exm,bench_exact_hit_cycles_bank0,11
exm,bench_exact_hit_cycles_bank1,11
exm,bench_exact_hit_cycles_bank2,11
exm,bench_exact_hit_cycles_bank3,11
exm,bench_fallback_hit_cycles_bank0,20
exm,bench_fallback_hit_cycles_bank1,20
exm,bench_fallback_hit_cycles_bank2,20
exm,bench_fallback_hit_cycles_bank3,20
exm,bench_idle_from_ns,1231.3
exm,bench_idle_to_ns,20111.3
exm,bench_insert_done_cycles,21
exm,bench_lookups_per_cycle,0.6229
exm,bench_miss_chain_cycles,47
exm,bench_workload_from_ns,7881.82
exm,bench_workload_replays,1
exm,bench_workload_to_ns,12413.7
exm,cell_area_um2,4825.27
exm,core_area_um2,113425
exm,die_area_um2,116355
exm,exact_hit_cycles_spread,0
exm,exact_hit_cycles_worst,11
exm,excepted_endpoints,258
exm,exceptions,16
exm,hold_slack_ns,0.005064
exm,max_delays_ns,10.941
exm,multicycles,3
exm,period_ns,0.941
exm,power_mw,268.263
exm,setup_slack_ns,0.021525
exm,synth_cells,22207
exm,timed_endpoints,31072
exm,wire_length_um,444355
exm_bank,bench_workload_from_ns,1296.29
exm_bank,bench_workload_to_ns,19758.7
exm_bank,cell_area_um2,2221.16
exm_bank,core_area_um2,19544.2
exm_bank,die_area_um2,20775.9
exm_bank,excepted_endpoints,0
exm_bank,exceptions,2
exm_bank,hold_slack_ns,0.006234
exm_bank,period_ns,0.941
exm_bank,power_mw,60.197
exm_bank,setup_slack_ns,0.009084
exm_bank,synth_cells,12033
exm_bank,timed_endpoints,10102
exm_bank,wire_length_um,193601
