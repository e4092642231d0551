name,figure,value
caladesi_iopt,bench_alarm_to_stop_cycles,3
caladesi_iopt,bench_commit_rate,0.9536
caladesi_iopt,bench_hit_to_prefetch_cycles,11
caladesi_iopt,cell_area_um2,2002.48
caladesi_iopt,core_area_um2,86896.8
caladesi_iopt,die_area_um2,89472.2
caladesi_iopt,excepted_endpoints,178
caladesi_iopt,exceptions,11
caladesi_iopt,hold_slack_ns,0.011582
caladesi_iopt,max_delays_ns,11.25
caladesi_iopt,period_ns,1.25
caladesi_iopt,power_mw,102.261
caladesi_iopt,setup_slack_ns,0.050957
caladesi_iopt,synth_cells,11474
caladesi_iopt,timed_endpoints,11362
caladesi_iopt,wire_length_um,215638
iotlb_bank,bench_alarm_to_stop_cycles,3
iotlb_bank,bench_commit_rate,0.9536
iotlb_bank,bench_hit_to_prefetch_cycles,11
iotlb_bank,cell_area_um2,2377.81
iotlb_bank,core_area_um2,9148.31
iotlb_bank,die_area_um2,9579.41
iotlb_bank,excepted_endpoints,0
iotlb_bank,exceptions,2
iotlb_bank,hold_slack_ns,0.00184
iotlb_bank,period_ns,1.25
iotlb_bank,power_mw,17.8957
iotlb_bank,setup_slack_ns,0.05013
iotlb_bank,synth_cells,14822
iotlb_bank,timed_endpoints,10513
iotlb_bank,wire_length_um,129848
prefetch_tracker,bench_alarm_to_stop_cycles,3
prefetch_tracker,bench_commit_rate,0.9536
prefetch_tracker,bench_hit_to_prefetch_cycles,11
prefetch_tracker,cell_area_um2,8358.63
prefetch_tracker,core_area_um2,17244.1
prefetch_tracker,die_area_um2,17818.9
prefetch_tracker,excepted_endpoints,0
prefetch_tracker,exceptions,2
prefetch_tracker,hold_slack_ns,0.006209
prefetch_tracker,period_ns,1.25
prefetch_tracker,power_mw,24.1508
prefetch_tracker,setup_slack_ns,0.004429
prefetch_tracker,synth_cells,58429
prefetch_tracker,timed_endpoints,29710
prefetch_tracker,wire_length_um,717246
