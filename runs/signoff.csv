name,figure,value
rdch_group,bench_cycles,21074
rdch_group,bench_track_msps,135.007
rdch_group,bench_traffic_end_ns,13022
rdch_group,cell_area_um2,5477.72
rdch_group,core_area_um2,9112.5
rdch_group,die_area_um2,9406.43
rdch_group,excepted_endpoints,328
rdch_group,exceptions,16
rdch_group,hold_slack_ns,0.017568
rdch_group,max_delays_ns,13.2959
rdch_group,period_ns,0.8889
rdch_group,power_mw,23.9693
rdch_group,setup_slack_ns,0.025624
rdch_group,synth_cells,35567
rdch_group,timed_endpoints,20014
rdch_group,wire_length_um,127525
rdch_group_acquisition,bench_acquisition_false_starts,8
rdch_group_acquisition,bench_acquisition_lock_frames_max,762
rdch_group_acquisition,bench_acquisition_locked,8
rdch_group_acquisition,bench_acquisition_steps,20
rdch_group_acquisition,bench_cycles,21074
rdch_group_acquisition,bench_track_msps,135.007
rdch_group_acquisition,bench_traffic_end_ns,13022
rdch_group_acquisition,cell_area_um2,5512.98
rdch_group_acquisition,core_area_um2,9112.5
rdch_group_acquisition,die_area_um2,9406.43
rdch_group_acquisition,excepted_endpoints,328
rdch_group_acquisition,exceptions,16
rdch_group_acquisition,hold_slack_ns,0.016547
rdch_group_acquisition,max_delays_ns,13.2959
rdch_group_acquisition,period_ns,0.8889
rdch_group_acquisition,power_mw,24.0672
rdch_group_acquisition,setup_slack_ns,-0.001761
rdch_group_acquisition,synth_cells,35924
rdch_group_acquisition,timed_endpoints,20042
rdch_group_acquisition,wire_length_um,130981
rdch_top,bench_cycles,21074
rdch_top,bench_track_msps,135.007
rdch_top,bench_traffic_end_ns,13022
rdch_top,cell_area_um2,4937.98
rdch_top,core_area_um2,87712.1
rdch_top,die_area_um2,88734.7
rdch_top,excepted_endpoints,184
rdch_top,exceptions,22
rdch_top,hold_slack_ns,0.006265
rdch_top,max_delays_ns,16.6737
rdch_top,period_ns,0.8889
rdch_top,power_mw,142.808
rdch_top,setup_slack_ns,0.059099
rdch_top,synth_cells,33220
rdch_top,timed_endpoints,25436
rdch_top,wire_length_um,340112
