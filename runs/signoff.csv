name,figure,value
moberly_rmc,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc,bench_cycles,63175
moberly_rmc,bench_lane_bins_per_cycle,0.9706
moberly_rmc,bench_marker_to_last_scale_max,173
moberly_rmc,bench_stall_egress_cycles,0
moberly_rmc,bench_stall_queue_cycles,2
moberly_rmc,bench_stall_refit_cycles,335
moberly_rmc,cell_area_um2,7575.39
moberly_rmc,core_area_um2,16191.5
moberly_rmc,die_area_um2,17331.8
moberly_rmc,excepted_endpoints,568
moberly_rmc,exceptions,15
moberly_rmc,hold_slack_ns,0.007129
moberly_rmc,max_delays_ns,11.25
moberly_rmc,period_ns,1.25
moberly_rmc,power_mw,84.0312
moberly_rmc,setup_slack_ns,0.074715
moberly_rmc,synth_cells,35454
moberly_rmc,timed_endpoints,48984
moberly_rmc,wire_length_um,287951
moberly_rmc_1000lp_compact,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_1000lp_compact,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_1000lp_compact,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_1000lp_compact,bench_cycles,73699
moberly_rmc_1000lp_compact,bench_lane_bins_per_cycle,0.9706
moberly_rmc_1000lp_compact,bench_marker_to_last_scale_max,173
moberly_rmc_1000lp_compact,bench_stall_egress_cycles,0
moberly_rmc_1000lp_compact,bench_stall_queue_cycles,2
moberly_rmc_1000lp_compact,bench_stall_refit_cycles,335
moberly_rmc_1000lp_compact,cell_area_um2,7830.67
moberly_rmc_1000lp_compact,core_area_um2,14873
moberly_rmc_1000lp_compact,die_area_um2,15569.1
moberly_rmc_1000lp_compact,excepted_endpoints,948
moberly_rmc_1000lp_compact,exceptions,15
moberly_rmc_1000lp_compact,hold_slack_ns,0.007223
moberly_rmc_1000lp_compact,max_delays_ns,11
moberly_rmc_1000lp_compact,period_ns,1
moberly_rmc_1000lp_compact,power_mw,82.842
moberly_rmc_1000lp_compact,setup_slack_ns,0.017053
moberly_rmc_1000lp_compact,synth_cells,36105
moberly_rmc_1000lp_compact,timed_endpoints,49006
moberly_rmc_1000lp_compact,wire_length_um,297947
moberly_rmc_1000lp_eco3,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_1000lp_eco3,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_1000lp_eco3,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_1000lp_eco3,bench_cycles,78739
moberly_rmc_1000lp_eco3,bench_lane_bins_per_cycle,0.9706
moberly_rmc_1000lp_eco3,bench_marker_to_last_scale_max,320
moberly_rmc_1000lp_eco3,bench_stall_egress_cycles,0
moberly_rmc_1000lp_eco3,bench_stall_queue_cycles,2
moberly_rmc_1000lp_eco3,bench_stall_refit_cycles,335
moberly_rmc_1000lp_eco3,cell_area_um2,7831.01
moberly_rmc_1000lp_eco3,core_area_um2,14873
moberly_rmc_1000lp_eco3,die_area_um2,15569.1
moberly_rmc_1000lp_eco3,excepted_endpoints,948
moberly_rmc_1000lp_eco3,exceptions,15
moberly_rmc_1000lp_eco3,hold_slack_ns,0.007223
moberly_rmc_1000lp_eco3,max_delays_ns,11
moberly_rmc_1000lp_eco3,period_ns,1
moberly_rmc_1000lp_eco3,power_mw,82.8424
moberly_rmc_1000lp_eco3,setup_slack_ns,0.016935
moberly_rmc_1000lp_eco3,synth_cells,36127
moberly_rmc_1000lp_eco3,timed_endpoints,49006
moberly_rmc_1000lp_eco3,wire_length_um,298094
moberly_rmc_1000lp_eco4,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_1000lp_eco4,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_1000lp_eco4,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_1000lp_eco4,bench_cycles,78739
moberly_rmc_1000lp_eco4,bench_lane_bins_per_cycle,0.9706
moberly_rmc_1000lp_eco4,bench_marker_to_last_scale_max,320
moberly_rmc_1000lp_eco4,bench_stall_egress_cycles,0
moberly_rmc_1000lp_eco4,bench_stall_queue_cycles,2
moberly_rmc_1000lp_eco4,bench_stall_refit_cycles,335
moberly_rmc_1000lp_eco4,cell_area_um2,7831.72
moberly_rmc_1000lp_eco4,core_area_um2,14873
moberly_rmc_1000lp_eco4,die_area_um2,15569.1
moberly_rmc_1000lp_eco4,excepted_endpoints,948
moberly_rmc_1000lp_eco4,exceptions,15
moberly_rmc_1000lp_eco4,hold_slack_ns,0.007229
moberly_rmc_1000lp_eco4,max_delays_ns,11
moberly_rmc_1000lp_eco4,period_ns,1
moberly_rmc_1000lp_eco4,power_mw,82.8444
moberly_rmc_1000lp_eco4,setup_slack_ns,0.016868
moberly_rmc_1000lp_eco4,synth_cells,36126
moberly_rmc_1000lp_eco4,timed_endpoints,49008
moberly_rmc_1000lp_eco4,wire_length_um,298216
moberly_rmc_900,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_900,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_900,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_900,bench_cycles,68453
moberly_rmc_900,bench_lane_bins_per_cycle,0.9706
moberly_rmc_900,bench_marker_to_last_scale_max,173
moberly_rmc_900,bench_stall_egress_cycles,0
moberly_rmc_900,bench_stall_queue_cycles,2
moberly_rmc_900,bench_stall_refit_cycles,335
moberly_rmc_900,cell_area_um2,7657.02
moberly_rmc_900,core_area_um2,16191.5
moberly_rmc_900,die_area_um2,17331.8
moberly_rmc_900,excepted_endpoints,576
moberly_rmc_900,exceptions,15
moberly_rmc_900,hold_slack_ns,0.007071
moberly_rmc_900,max_delays_ns,11.111
moberly_rmc_900,period_ns,1.111
moberly_rmc_900,power_mw,94.933
moberly_rmc_900,setup_slack_ns,0.052934
moberly_rmc_900,synth_cells,35644
moberly_rmc_900,timed_endpoints,49000
moberly_rmc_900,wire_length_um,287026
moberly_rmc_900lp,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_900lp,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_900lp,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_900lp,bench_cycles,68453
moberly_rmc_900lp,bench_lane_bins_per_cycle,0.9706
moberly_rmc_900lp,bench_marker_to_last_scale_max,173
moberly_rmc_900lp,bench_stall_egress_cycles,0
moberly_rmc_900lp,bench_stall_queue_cycles,2
moberly_rmc_900lp,bench_stall_refit_cycles,335
moberly_rmc_900lp,cell_area_um2,7722.95
moberly_rmc_900lp,core_area_um2,16191.5
moberly_rmc_900lp,die_area_um2,17331.8
moberly_rmc_900lp,excepted_endpoints,576
moberly_rmc_900lp,exceptions,15
moberly_rmc_900lp,hold_slack_ns,0.007104
moberly_rmc_900lp,max_delays_ns,11.111
moberly_rmc_900lp,period_ns,1.111
moberly_rmc_900lp,power_mw,74.2622
moberly_rmc_900lp,setup_slack_ns,0.041304
moberly_rmc_900lp,synth_cells,35777
moberly_rmc_900lp,timed_endpoints,49036
moberly_rmc_900lp,wire_length_um,297781
moberly_rmc_900lp_compact,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_900lp_compact,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_900lp_compact,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_900lp_compact,bench_cycles,68453
moberly_rmc_900lp_compact,bench_lane_bins_per_cycle,0.9706
moberly_rmc_900lp_compact,bench_marker_to_last_scale_max,173
moberly_rmc_900lp_compact,bench_stall_egress_cycles,0
moberly_rmc_900lp_compact,bench_stall_queue_cycles,2
moberly_rmc_900lp_compact,bench_stall_refit_cycles,335
moberly_rmc_900lp_compact,cell_area_um2,7779.71
moberly_rmc_900lp_compact,core_area_um2,14873
moberly_rmc_900lp_compact,die_area_um2,15569.1
moberly_rmc_900lp_compact,excepted_endpoints,948
moberly_rmc_900lp_compact,exceptions,15
moberly_rmc_900lp_compact,hold_slack_ns,0.004796
moberly_rmc_900lp_compact,max_delays_ns,11.111
moberly_rmc_900lp_compact,period_ns,1.111
moberly_rmc_900lp_compact,power_mw,74.6734
moberly_rmc_900lp_compact,setup_slack_ns,0.023598
moberly_rmc_900lp_compact,synth_cells,35925
moberly_rmc_900lp_compact,timed_endpoints,49006
moberly_rmc_900lp_compact,wire_length_um,291462
moberly_rmc_900lp_eco2,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_900lp_eco2,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_900lp_eco2,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_900lp_eco2,bench_cycles,68453
moberly_rmc_900lp_eco2,bench_lane_bins_per_cycle,0.9706
moberly_rmc_900lp_eco2,bench_marker_to_last_scale_max,173
moberly_rmc_900lp_eco2,bench_stall_egress_cycles,0
moberly_rmc_900lp_eco2,bench_stall_queue_cycles,2
moberly_rmc_900lp_eco2,bench_stall_refit_cycles,335
moberly_rmc_900lp_eco2,cell_area_um2,7816.8
moberly_rmc_900lp_eco2,core_area_um2,16191.5
moberly_rmc_900lp_eco2,die_area_um2,17331.8
moberly_rmc_900lp_eco2,excepted_endpoints,996
moberly_rmc_900lp_eco2,exceptions,15
moberly_rmc_900lp_eco2,hold_slack_ns,0.006796
moberly_rmc_900lp_eco2,max_delays_ns,11.111
moberly_rmc_900lp_eco2,period_ns,1.111
moberly_rmc_900lp_eco2,power_mw,74.5929
moberly_rmc_900lp_eco2,setup_slack_ns,0.054306
moberly_rmc_900lp_eco2,synth_cells,35925
moberly_rmc_900lp_eco2,timed_endpoints,49036
moberly_rmc_900lp_eco2,wire_length_um,298891
moberly_rmc_900lp_spares,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_900lp_spares,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_900lp_spares,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_900lp_spares,bench_cycles,68453
moberly_rmc_900lp_spares,bench_lane_bins_per_cycle,0.9706
moberly_rmc_900lp_spares,bench_marker_to_last_scale_max,173
moberly_rmc_900lp_spares,bench_stall_egress_cycles,0
moberly_rmc_900lp_spares,bench_stall_queue_cycles,2
moberly_rmc_900lp_spares,bench_stall_refit_cycles,335
moberly_rmc_900lp_spares,cell_area_um2,7816.8
moberly_rmc_900lp_spares,core_area_um2,16191.5
moberly_rmc_900lp_spares,die_area_um2,17331.8
moberly_rmc_900lp_spares,excepted_endpoints,576
moberly_rmc_900lp_spares,exceptions,15
moberly_rmc_900lp_spares,hold_slack_ns,0.006795
moberly_rmc_900lp_spares,max_delays_ns,11.111
moberly_rmc_900lp_spares,period_ns,1.111
moberly_rmc_900lp_spares,power_mw,74.5918
moberly_rmc_900lp_spares,setup_slack_ns,0.054306
moberly_rmc_900lp_spares,synth_cells,35777
moberly_rmc_900lp_spares,timed_endpoints,49036
moberly_rmc_900lp_spares,wire_length_um,298258
moberly_rmc_eco1,bench_burst_coded_then_skip_lane_bins_per_cycle,0.3516
moberly_rmc_eco1,bench_burst_cu16_groups4_lane_bins_per_cycle,1
moberly_rmc_eco1,bench_burst_one_bin_cus_lane_bins_per_cycle,0.2534
moberly_rmc_eco1,bench_cycles,63279
moberly_rmc_eco1,bench_lane_bins_per_cycle,0.9706
moberly_rmc_eco1,bench_marker_to_last_scale_max,173
moberly_rmc_eco1,bench_stall_egress_cycles,0
moberly_rmc_eco1,bench_stall_queue_cycles,2
moberly_rmc_eco1,bench_stall_refit_cycles,335
moberly_rmc_eco1,cell_area_um2,7609.51
moberly_rmc_eco1,core_area_um2,16191.5
moberly_rmc_eco1,die_area_um2,17331.8
moberly_rmc_eco1,excepted_endpoints,576
moberly_rmc_eco1,exceptions,15
moberly_rmc_eco1,hold_slack_ns,0.007129
moberly_rmc_eco1,max_delays_ns,11.25
moberly_rmc_eco1,period_ns,1.25
moberly_rmc_eco1,power_mw,84.0505
moberly_rmc_eco1,setup_slack_ns,0.056119
moberly_rmc_eco1,synth_cells,35432
moberly_rmc_eco1,timed_endpoints,49000
moberly_rmc_eco1,wire_length_um,293379
