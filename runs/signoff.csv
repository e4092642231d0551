name,figure,value
caladesi_iopt,bench_alarm_to_stop_cycles,3
caladesi_iopt,bench_commit_rate,0.9429
caladesi_iopt,bench_hit_to_prefetch_cycles,11
caladesi_iopt,cell_area_um2,1999.52
caladesi_iopt,core_area_um2,80171.8
caladesi_iopt,die_area_um2,82648.3
caladesi_iopt,excepted_endpoints,178
caladesi_iopt,exceptions,11
caladesi_iopt,hold_slack_ns,0.013294
caladesi_iopt,max_delays_ns,11.25
caladesi_iopt,period_ns,1.25
caladesi_iopt,power_mw,100.283
caladesi_iopt,setup_slack_ns,0.010782
caladesi_iopt,synth_cells,11474
caladesi_iopt,timed_endpoints,11362
caladesi_iopt,wire_length_um,210160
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
prefetch_tracker,bench_commit_rate,0.9429
prefetch_tracker,bench_hit_to_prefetch_cycles,11
prefetch_tracker,cell_area_um2,7024.83
prefetch_tracker,core_area_um2,14799.3
prefetch_tracker,die_area_um2,15331.2
prefetch_tracker,excepted_endpoints,0
prefetch_tracker,exceptions,2
prefetch_tracker,hold_slack_ns,0.00468
prefetch_tracker,period_ns,1.25
prefetch_tracker,power_mw,22.5009
prefetch_tracker,setup_slack_ns,0.006212
prefetch_tracker,synth_cells,50292
prefetch_tracker,timed_endpoints,24758
prefetch_tracker,wire_length_um,564285
