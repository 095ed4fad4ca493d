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
segura_tq_1100,bench_macs_per_engine,8
segura_tq_1100,bench_unit16_cycles,2933
segura_tq_1100,bench_unit32_cycles,21735
segura_tq_1100,cell_area_um2,7616.01
segura_tq_1100,core_area_um2,26571.5
segura_tq_1100,die_area_um2,27310.1
segura_tq_1100,excepted_endpoints,160
segura_tq_1100,exceptions,10
segura_tq_1100,hold_slack_ns,0.015593
segura_tq_1100,max_delays_ns,0.909
segura_tq_1100,period_ns,0.909
segura_tq_1100,power_mw,94.8728
segura_tq_1100,setup_slack_ns,0.028027
segura_tq_1100,synth_cells,47795
segura_tq_1100,timed_endpoints,38394
segura_tq_1100,unit16_cycles_at_8,2933
segura_tq_1100,unit32_cycles_at_8,21735
segura_tq_1100,wire_length_um,335408
segura_tq_compact,bench_macs_per_engine,8
segura_tq_compact,bench_unit16_cycles,2933
segura_tq_compact,bench_unit32_cycles,21735
segura_tq_compact,cell_area_um2,7603.72
segura_tq_compact,core_area_um2,22484.2
segura_tq_compact,die_area_um2,23161.6
segura_tq_compact,excepted_endpoints,160
segura_tq_compact,exceptions,10
segura_tq_compact,hold_slack_ns,0.016319
segura_tq_compact,max_delays_ns,1
segura_tq_compact,period_ns,1
segura_tq_compact,power_mw,53.9832
segura_tq_compact,setup_slack_ns,0.039166
segura_tq_compact,synth_cells,46507
segura_tq_compact,timed_endpoints,38534
segura_tq_compact,unit16_cycles_at_8,2933
segura_tq_compact,unit32_cycles_at_8,21735
segura_tq_compact,wire_length_um,317789
segura_tq_eco,bench_macs_per_engine,8
segura_tq_eco,bench_unit16_cycles,2933
segura_tq_eco,bench_unit32_cycles,21735
segura_tq_eco,cell_area_um2,7525.47
segura_tq_eco,core_area_um2,26571.5
segura_tq_eco,die_area_um2,27310.1
segura_tq_eco,excepted_endpoints,160
segura_tq_eco,exceptions,10
segura_tq_eco,hold_slack_ns,0.015668
segura_tq_eco,max_delays_ns,1
segura_tq_eco,period_ns,1
segura_tq_eco,power_mw,86.3464
segura_tq_eco,setup_slack_ns,0.041483
segura_tq_eco,synth_cells,46495
segura_tq_eco,timed_endpoints,38394
segura_tq_eco,unit16_cycles_at_8,2933
segura_tq_eco,unit32_cycles_at_8,21735
segura_tq_eco,wire_length_um,343812
segura_tq_lp,bench_macs_per_engine,8
segura_tq_lp,bench_unit16_cycles,2933
segura_tq_lp,bench_unit32_cycles,21735
segura_tq_lp,cell_area_um2,7679.21
segura_tq_lp,core_area_um2,26571.5
segura_tq_lp,die_area_um2,27310.1
segura_tq_lp,excepted_endpoints,160
segura_tq_lp,exceptions,10
segura_tq_lp,hold_slack_ns,0.016023
segura_tq_lp,max_delays_ns,1
segura_tq_lp,period_ns,1
segura_tq_lp,power_mw,54.014
segura_tq_lp,setup_slack_ns,0.037782
segura_tq_lp,synth_cells,47217
segura_tq_lp,timed_endpoints,38536
segura_tq_lp,unit16_cycles_at_8,2933
segura_tq_lp,unit32_cycles_at_8,21735
segura_tq_lp,wire_length_um,350525
segura_tq_lp_eco,bench_macs_per_engine,8
segura_tq_lp_eco,bench_unit16_cycles,2933
segura_tq_lp_eco,bench_unit32_cycles,21735
segura_tq_lp_eco,cell_area_um2,7679.21
segura_tq_lp_eco,core_area_um2,26571.5
segura_tq_lp_eco,die_area_um2,27310.1
segura_tq_lp_eco,excepted_endpoints,160
segura_tq_lp_eco,exceptions,10
segura_tq_lp_eco,hold_slack_ns,0.016023
segura_tq_lp_eco,max_delays_ns,1
segura_tq_lp_eco,period_ns,1
segura_tq_lp_eco,power_mw,54.014
segura_tq_lp_eco,setup_slack_ns,0.037782
segura_tq_lp_eco,synth_cells,46507
segura_tq_lp_eco,timed_endpoints,38536
segura_tq_lp_eco,unit16_cycles_at_8,2933
segura_tq_lp_eco,unit32_cycles_at_8,21735
segura_tq_lp_eco,wire_length_um,350607
segura_tq_m16,bench_macs_per_engine,16
segura_tq_m16,bench_unit16_cycles,1665
segura_tq_m16,bench_unit32_cycles,11115
segura_tq_m16,cell_area_um2,9591.9
segura_tq_m16,core_area_um2,26571.5
segura_tq_m16,die_area_um2,27310.1
segura_tq_m16,excepted_endpoints,160
segura_tq_m16,exceptions,10
segura_tq_m16,hold_slack_ns,0.016086
segura_tq_m16,max_delays_ns,1
segura_tq_m16,period_ns,1
segura_tq_m16,power_mw,59.5598
segura_tq_m16,setup_slack_ns,0.029659
segura_tq_m16,synth_cells,59810
segura_tq_m16,timed_endpoints,45248
segura_tq_m16,unit16_cycles_at_8,3330
segura_tq_m16,unit32_cycles_at_8,22230
segura_tq_m16,wire_length_um,390711
segura_tq_m16_1100,bench_macs_per_engine,16
segura_tq_m16_1100,bench_unit16_cycles,1665
segura_tq_m16_1100,bench_unit32_cycles,11115
segura_tq_m16_1100,cell_area_um2,9561.74
segura_tq_m16_1100,core_area_um2,26571.5
segura_tq_m16_1100,die_area_um2,27310.1
segura_tq_m16_1100,excepted_endpoints,316
segura_tq_m16_1100,exceptions,13
segura_tq_m16_1100,hold_slack_ns,0.016097
segura_tq_m16_1100,max_delays_ns,0.909
segura_tq_m16_1100,period_ns,0.909
segura_tq_m16_1100,power_mw,65.3849
segura_tq_m16_1100,setup_slack_ns,0.040007
segura_tq_m16_1100,synth_cells,60294
segura_tq_m16_1100,timed_endpoints,55966
segura_tq_m16_1100,unit16_cycles_at_8,3330
segura_tq_m16_1100,unit32_cycles_at_8,22230
segura_tq_m16_1100,wire_length_um,387177
