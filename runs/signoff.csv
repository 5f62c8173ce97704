name,figure,value
lira_acc,bench_drain_cycles,4096
lira_acc,bench_power_from_ns,137217
lira_acc,bench_power_to_ns,162811
lira_acc,bench_push_cycles,512
lira_acc,cell_area_um2,860728
lira_acc,core_area_um2,8.81513e+06
lira_acc,die_area_um2,9.96906e+06
lira_acc,excepted_endpoints,3544
lira_acc,exceptions,10
lira_acc,hold_slack_ns,0.10568
lira_acc,max_delays_ns,6.45
lira_acc,period_ns,6.45
lira_acc,power_mw,581.416
lira_acc,setup_slack_ns,0.26956
lira_acc,synth_cells,33191
lira_acc,timed_endpoints,55069
lira_acc,wire_length_um,3.40887e+06
lira_acc-eco,bench_drain_cycles,4096
lira_acc-eco,bench_power_from_ns,137217
lira_acc-eco,bench_power_to_ns,162811
lira_acc-eco,bench_push_cycles,512
lira_acc-eco,cell_area_um2,860728
lira_acc-eco,core_area_um2,8.81513e+06
lira_acc-eco,die_area_um2,9.96906e+06
lira_acc-eco,excepted_endpoints,3546
lira_acc-eco,exceptions,10
lira_acc-eco,hold_slack_ns,0.10568
lira_acc-eco,max_delays_ns,6.45
lira_acc-eco,period_ns,6.45
lira_acc-eco,power_mw,581.417
lira_acc-eco,setup_slack_ns,0.269561
lira_acc-eco,synth_cells,33225
lira_acc-eco,timed_endpoints,55079
lira_acc-eco,wire_length_um,3.40992e+06
lira_part,bench_drain_cycles,4096
lira_part,bench_power_from_ns,137217
lira_part,bench_power_to_ns,162811
lira_part,bench_push_cycles,512
lira_part,cell_area_um2,540602
lira_part,core_area_um2,1.42208e+06
lira_part,die_area_um2,1.47334e+06
lira_part,excepted_endpoints,352
lira_part,exceptions,6
lira_part,hold_slack_ns,0.097443
lira_part,max_delays_ns,3.25
lira_part,period_ns,6.45
lira_part,power_mw,113.35
lira_part,setup_slack_ns,0.217919
lira_part,synth_cells,26984
lira_part,timed_endpoints,24234
lira_part,wire_length_um,2.51429e+06
lira_part-eco,bench_drain_cycles,4096
lira_part-eco,bench_power_from_ns,137217
lira_part-eco,bench_power_to_ns,162811
lira_part-eco,bench_push_cycles,512
lira_part-eco,cell_area_um2,521210
lira_part-eco,core_area_um2,1.42208e+06
lira_part-eco,die_area_um2,1.47334e+06
lira_part-eco,excepted_endpoints,352
lira_part-eco,exceptions,6
lira_part-eco,hold_slack_ns,0.075242
lira_part-eco,max_delays_ns,3.25
lira_part-eco,period_ns,6.45
lira_part-eco,power_mw,106.411
lira_part-eco,setup_slack_ns,0.156469
lira_part-eco,synth_cells,26984
lira_part-eco,timed_endpoints,21319
lira_part-eco,wire_length_um,2.59609e+06
