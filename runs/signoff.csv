name,figure,value
segura_tq,bench_macs_per_engine,8
segura_tq,bench_unit16_cycles,2933
segura_tq,bench_unit32_cycles,21735
segura_tq,cell_area_um2,7524.99
segura_tq,core_area_um2,26571.5
segura_tq,die_area_um2,27310.1
segura_tq,excepted_endpoints,160
segura_tq,exceptions,10
segura_tq,hold_slack_ns,0.015668
segura_tq,max_delays_ns,1
segura_tq,period_ns,1
segura_tq,power_mw,86.346
segura_tq,setup_slack_ns,0.041482
segura_tq,synth_cells,46182
segura_tq,timed_endpoints,38394
segura_tq,unit16_cycles_at_8,2933
segura_tq,unit32_cycles_at_8,21735
segura_tq,wire_length_um,343254
