name,figure,value
sabugal_tag,bench_cycles,12969
sabugal_tag,bench_hit_latency_cycles,7
sabugal_tag,bench_slice_lookups_per_us,534.3
sabugal_tag,cell_area_um2,3326.12
sabugal_tag,core_area_um2,172109
sabugal_tag,die_area_um2,176084
sabugal_tag,excepted_endpoints,548
sabugal_tag,exceptions,8
sabugal_tag,hold_slack_ns,0.009721
sabugal_tag,max_delays_ns,1
sabugal_tag,period_ns,1
sabugal_tag,power_mw,303.22
sabugal_tag,setup_slack_ns,0.003748
sabugal_tag,synth_cells,12598
sabugal_tag,timed_endpoints,23086
sabugal_tag,wire_length_um,856698
sabugal_tag_final,bench_cycles,12969
sabugal_tag_final,bench_hit_latency_cycles,7
sabugal_tag_final,bench_slice_lookups_per_us,534.3
sabugal_tag_final,cell_area_um2,3320.77
sabugal_tag_final,core_area_um2,172109
sabugal_tag_final,die_area_um2,176084
sabugal_tag_final,excepted_endpoints,548
sabugal_tag_final,exceptions,8
sabugal_tag_final,hold_slack_ns,0.014655
sabugal_tag_final,max_delays_ns,1
sabugal_tag_final,period_ns,1
sabugal_tag_final,power_mw,302.832
sabugal_tag_final,setup_slack_ns,0.007342
sabugal_tag_final,synth_cells,12598
sabugal_tag_final,timed_endpoints,23088
sabugal_tag_final,wire_length_um,859319
tag_slice,bench_cycles,12969
tag_slice,bench_hit_latency_cycles,7
tag_slice,bench_slice_lookups_per_us,534.3
tag_slice,cell_area_um2,6750.12
tag_slice,core_area_um2,15763
tag_slice,die_area_um2,16418.2
tag_slice,excepted_endpoints,8
tag_slice,exceptions,3
tag_slice,hold_slack_ns,0.010271
tag_slice,max_delays_ns,1
tag_slice,period_ns,1
tag_slice,power_mw,36.5602
tag_slice,setup_slack_ns,0.011745
tag_slice,synth_cells,41238
tag_slice,timed_endpoints,30406
tag_slice,wire_length_um,348395
tag_slice_final,bench_cycles,12969
tag_slice_final,bench_hit_latency_cycles,7
tag_slice_final,bench_slice_lookups_per_us,534.3
tag_slice_final,cell_area_um2,6941.68
tag_slice_final,core_area_um2,15763
tag_slice_final,die_area_um2,16418.2
tag_slice_final,excepted_endpoints,8
tag_slice_final,exceptions,3
tag_slice_final,hold_slack_ns,0.006306
tag_slice_final,max_delays_ns,1
tag_slice_final,period_ns,1
tag_slice_final,power_mw,36.7544
tag_slice_final,setup_slack_ns,0.003798
tag_slice_final,synth_cells,42518
tag_slice_final,timed_endpoints,30686
tag_slice_final,wire_length_um,356970
