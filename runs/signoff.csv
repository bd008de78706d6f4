name,figure,value
ccb,bench_ack_to_release_cycles,4
ccb,bench_egress_sectors_per_cycle,1.5
ccb,bench_full_end_ns,7578
ccb,bench_full_start_ns,3578
ccb,bench_idle_end_ns,8937
ccb,bench_idle_start_ns,7937
ccb,bench_ingress_sectors_per_cycle,1.5
ccb,bench_l2_in1_ack_beats_per_cycle,0.078
ccb,bench_l2_in1_beats_per_cycle,0.98
ccb,bench_notify_to_invalidate_cycles,6
ccb,cell_area_um2,25152.7
ccb,core_area_um2,67459.9
ccb,die_area_um2,68975.3
ccb,excepted_endpoints,517
ccb,exceptions,9
ccb,hold_slack_ns,-0.083188
ccb,max_delays_ns,1
ccb,period_ns,1
ccb,power_mw,192.037
ccb,setup_slack_ns,-3.20234
ccb,synth_cells,119340
ccb,timed_endpoints,154935
ccb,wire_length_um,1.72476e+06
