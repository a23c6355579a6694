name,figure,value
swd,bench_bank_stalls,0
swd,bench_busy_end_ns,378565
swd,bench_busy_start_ns,190036
swd,bench_fit_cycles,14567
swd,bench_idle_end_ns,720313
swd,bench_idle_start_ns,700313
swd,bench_lanes,2
swd,bench_tile_cycles,7240
swd,cell_area_um2,720413
swd,core_area_um2,2.33415e+06
swd,die_area_um2,2.81117e+06
swd,excepted_endpoints,4554
swd,exceptions,16
swd,hold_slack_ns,0.04643
swd,max_delays_ns,48.68
swd,period_ns,8.68
swd,power_mw,20.4988
swd,setup_slack_ns,0.880709
swd,synth_cells,29753
swd,tile_cycles_at_four_lanes,4168
swd,timed_endpoints,31454
swd,wire_length_um,2.91224e+06
swd_rev2,bench_bank_stalls,0
swd_rev2,bench_busy_end_ns,378565
swd_rev2,bench_busy_start_ns,190036
swd_rev2,bench_fit_cycles,14567
swd_rev2,bench_idle_end_ns,720113
swd_rev2,bench_idle_start_ns,700113
swd_rev2,bench_lanes,2
swd_rev2,bench_tile_cycles,7240
swd_rev2,cell_area_um2,719622
swd_rev2,core_area_um2,2.33415e+06
swd_rev2,die_area_um2,2.81117e+06
swd_rev2,excepted_endpoints,4554
swd_rev2,exceptions,16
swd_rev2,hold_slack_ns,0.07165
swd_rev2,max_delays_ns,48.68
swd_rev2,period_ns,8.68
swd_rev2,power_mw,20.1074
swd_rev2,setup_slack_ns,0.499029
swd_rev2,synth_cells,29506
swd_rev2,tile_cycles_at_four_lanes,4168
swd_rev2,timed_endpoints,31454
swd_rev2,wire_length_um,2.95931e+06
swd_x4,bench_bank_stalls,0
swd_x4,bench_busy_end_ns,218575
swd_x4,bench_busy_start_ns,110041
swd_x4,bench_fit_cycles,25609
swd_x4,bench_idle_end_ns,5.21427e+06
swd_x4,bench_idle_start_ns,5.19427e+06
swd_x4,bench_lanes,4
swd_x4,bench_tile_cycles,4168
swd_x4,cell_area_um2,824556
swd_x4,core_area_um2,2.52742e+06
swd_x4,die_area_um2,3.00642e+06
swd_x4,excepted_endpoints,4594
swd_x4,exceptions,16
swd_x4,hold_slack_ns,0.073778
swd_x4,max_delays_ns,48.68
swd_x4,period_ns,8.68
swd_x4,power_mw,32.0209
swd_x4,setup_slack_ns,0.055857
swd_x4,synth_cells,37138
swd_x4,timed_endpoints,32732
swd_x4,wire_length_um,3.95158e+06
swd_x4_128,bench_bank_stalls,0
swd_x4_128,bench_busy_end_ns,196968
swd_x4_128,bench_busy_start_ns,99287
swd_x4_128,bench_fit_cycles,25609
swd_x4_128,bench_idle_end_ns,4.69583e+06
swd_x4_128,bench_idle_start_ns,4.67583e+06
swd_x4_128,bench_lanes,4
swd_x4_128,bench_tile_cycles,4168
swd_x4_128,cell_area_um2,830903
swd_x4_128,core_area_um2,2.52742e+06
swd_x4_128,die_area_um2,3.00642e+06
swd_x4_128,excepted_endpoints,4594
swd_x4_128,exceptions,16
swd_x4_128,hold_slack_ns,0.017025
swd_x4_128,max_delays_ns,47.8125
swd_x4_128,period_ns,7.8125
swd_x4_128,power_mw,35.8426
swd_x4_128,setup_slack_ns,0.116652
swd_x4_128,synth_cells,37441
swd_x4_128,timed_endpoints,32732
swd_x4_128,wire_length_um,3.97805e+06
