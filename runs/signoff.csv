name,figure,value
dabke_tcu,bench_cycles,8982
dabke_tcu,bench_macs_per_cycle,933.94
dabke_tcu,cell_area_um2,8940.08
dabke_tcu,core_area_um2,224906
dabke_tcu,die_area_um2,224906
dabke_tcu,excepted_endpoints,348
dabke_tcu,exceptions,14
dabke_tcu,hold_slack_ns,-0.037344
dabke_tcu,max_delays_ns,1
dabke_tcu,period_ns,1
dabke_tcu,setup_slack_ns,-0.085944
dabke_tcu,synth_cells,31161
dabke_tcu,timed_endpoints,63518
dabke_tcu,wire_length_um,1.34272e+06
tcu_tile,bench_cycles,8982
tcu_tile,bench_macs_per_cycle,933.94
tcu_tile,cell_area_um2,8686.52
tcu_tile,core_area_um2,15240.8
tcu_tile,die_area_um2,15790.1
tcu_tile,excepted_endpoints,0
tcu_tile,exceptions,2
tcu_tile,hold_slack_ns,0.001965
tcu_tile,period_ns,1
tcu_tile,power_mw,30.8046
tcu_tile,setup_slack_ns,0.043303
tcu_tile,synth_cells,56930
tcu_tile,timed_endpoints,38954
tcu_tile,wire_length_um,299233
