run,rtl,num_queues,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
001_synth_queue_count,f7ec16f+,16,synth,,,,,,5554,45078
001_synth_queue_count,f7ec16f+,24,synth,,,,,,6595,53176
002_place_sent_counter,f7ec16f+,16,place,-97.3,-529.4,13.1,,,7473,45078
003_place_24_queues,87bf2dc,24,place,59.4,0,12.8,0,,8621,53069
004_clean_checkout,87bf2dc,24,place,59.4,0,12.8,,,8621,53069
005_place_straight_lanes,2e8ea0e,24,place,30.2,0,13.4,,,8621,53069
006_place_credit_fix,44e883d,24,place,62.1,0,13.1,,,8679,53444
backend_2_cts,87bf2dc,24,cts,12.9,0,12.8,,,,
backend_2_route,87bf2dc,24,global_route,7.2,0,-16.9,0,,,
backend_2_final,87bf2dc,24,detailed_route,-4.2,-4.2,-7.4,0,11,9734,67662
backend_4_cts,44e883d,24,cts,12.9,0,12.8,,,,
008_clean_checkout_ci,f7dcace,24,place,114.7,0,12.7,,,,
009_route_sparse_mesh,ef7760b,24,place,59.5,0,12.7,,,8693,53617
009_route_sparse_mesh,ef7760b,24,cts,19.8,0,9.0,,,,
009_route_sparse_mesh,ef7760b,24,global_route,2.1,0,2.4,0,,,
009_route_sparse_mesh,ef7760b,24,signoff,-51.1,-459.3,-0.3,0,0,,
010_route_dense_mesh,54197cc,24,place,,,,,,8549,53134
010_route_dense_mesh,54197cc,24,global_route,-23.2,-55.8,13.6,0,,,
010_route_dense_mesh,54197cc,24,signoff,-1.3,-1.3,-15.4,0,0,9943,
012_place_station_columns,d8adf03,24,place,95.1,0,9.3,,,,53391
012_place_station_columns,d8adf03,24,global_route,,,,1871,,,
012_place_port_columns,e0bbf09,24,place,63.9,0,14.3,,,,53391
013_port_columns_signoff,e0bbf09,24,global_route,-201.6,-338.2,-29.3,0,,,
013_eco_not_routed,e0bbf09,24,eco_repair,7.2,0,5.2,,,,
013_port_columns_signoff,e0bbf09,24,signoff,-223.6,,-22.7,0,0,9487,66471
014_hold_sites_far_sinks,e0bbf09,24,global_route,23.4,0,-6.1,0,,,
015_hold_sites_signoff,e0bbf09,24,global_route,16.5,0,-3.0,0,,,
015_hold_sites_signoff,e0bbf09,24,signoff,5.9,,-11.0,0,0,9885,50259
015_hold_sites_signoff,e0bbf09,24,eco_signoff,5.9,,-1.8,0,41316,9885,50259
016_clock_pins_trial,e0bbf09,24,global_route,-6.25,,0.7,0,,,
016_clock_pins_signoff,e0bbf09,24,signoff,36.8,,2.6,0,0,9604,50259
017_clock_leaves_trial_a,e0bbf09,24,global_route,20.3,,-13.2,0,,,
017_clock_leaves_trial_b,e0bbf09,24,global_route,27.6,,-4.7,0,,,
017_clock_leaves_trial_c,e0bbf09,24,global_route,10.9,,-3.8,0,,,
018_release_signoff,fbe1a6d,24,global_route,27.6,,-4.7,0,,,
018_release_signoff,fbe1a6d,24,signoff,43.3,,2.9,0,0,9807,50259
019_bench_random_seeds,269b038,24,bench,,,,,,,
020_hold_clock_baseline,ec30eb8,24,signoff,43.3,,2.9,0,0,9807,50259
021_clock_targets_trials_a,b0ab0d8,24,global_route,8.7,,-12.0,0,,,
021_clock_targets_trials_b,b0ab0d8,24,global_route,-1.2,,8.7,0,,,
021_clock_targets_trials_c,b0ab0d8,24,global_route,20.5,,6.8,0,,,
021_clock_targets_trials_d,a0e89de,24,global_route,16.2,,6.6,0,,,
022_sdc_reference_margin_rc1,5933de6,24,global_route,16.2,,6.6,0,,,
022_sdc_reference_margin_m5,5933de6,24,global_route,7.5,,0.2,0,,,
022_sdc_reference_margin_rc2,7e1f527,24,global_route,12.9,,9.0,0,,,
023_release_candidate_slew,8b8e818,24,global_route,12.9,,9.0,0,,,
023_release_candidate_slew,8b8e818,24,signoff,26.5,,2.1,0,0,9446,50694
024_release_candidate,c3d12d1,24,global_route,12.9,,9.0,0,,,
024_release_candidate,c3d12d1,24,signoff,32.4,,2.2,0,0,9449,50694
025_release_1_1,257538a,24,global_route,12.9,,9.0,0,,,
025_release_1_1,257538a,24,signoff,32.4,,2.2,0,0,9449,50694
026_no_dummy_loads_trial,257538a+,24,global_route,-0.4,,8.5,0,,,
027_leaf_buffer_trials_a,257538a+,24,global_route,21.6,,10.0,0,,,
027_leaf_buffer_trials_b,257538a+,24,global_route,24.1,,9.6,0,,,
028_eco_patch_trial_scan,fb696c4,24,eco_scan_placement_estimate,-44.9,-1024.4,-15.5,,,,
028_eco_patch_trial_route4,fb696c4,24,eco_route_two_iterations,,,,0,1704,,
028_eco_patch_trial_route6,fb696c4,24,eco_route_two_iterations,,,,0,834,,
028_eco_patch_trial_signoff,fb696c4,24,signoff_partial,2.6,,-40.3,,545,,
029_eco_route_rules_repair,fb696c4,24,eco_repair_placement_estimate,-13.3,-13.3,-11.5,,,,
029_eco_route_rules_route,fb696c4,24,eco_route,,,,0,0,,
029_eco_route_rules_swaps,fb696c4,24,eco_swaps_target_2ps,4.3,0,2.1,,,,
029_eco_route_rules_signoff,fb696c4,24,signoff_trial,4.3,,2.1,0,0,9573,
029_eco_route_rules_swaps30,fb696c4,24,eco_swaps_target_30ps,31.2,0,2.1,,,,
029_eco_route_rules_signoff30,fb696c4,24,signoff_trial,31.2,,2.1,0,0,9573,
030_release_1_2,fb696c4,24,start_global_route,12.9,,9.0,0,,,
030_release_1_2,fb696c4,24,eco_route,,,,0,0,,
030_release_1_2,fb696c4,24,signoff,31.2,,2.1,0,0,9573,51182
031_timeout_below_round_trip,fb696c4,24,bench,,,,,,,
032_metal_eco_trial,580c2ed,24,metal_route,,,,0,0,,
032_metal_eco_trial,580c2ed,24,signoff,31.2,,2.1,0,0,9573,51011
033_rebuild_rehearsal,580c2ed,24,metal_route,,,,0,0,,
033_rebuild_rehearsal,580c2ed,24,signoff,31.2,,2.1,0,0,9573,51011
034_idle_nack_bench,580c2ed,24,bench,,,,,,,
035_ci_side_by_side,580c2ed,24,ci,,,,,,,
036_release_1_3,580c2ed,24,start_global_route,12.9,,9.0,0,,,
036_release_1_3,580c2ed,24,eco_route,,,,0,0,,
036_release_1_3,580c2ed,24,metal_route,,,,0,0,,
036_release_1_3,580c2ed,24,signoff,31.2,,2.1,0,0,9573,51011
037_release_1_4,40fccdc,24,global_route,-18.7,-55.1,8.2,0,,,
037_release_1_4,40fccdc,24,eco,15.8,,3.2,,,,
037_release_1_4,40fccdc,24,signoff_first,,,-11.5,,,,
037_release_1_4,40fccdc,24,signoff,15.8,,3.2,0,0,9398,50500
038_release_1_4_one_pass,3eae9cc,24,signoff,15.8,,3.2,0,0,9398,50500
039_mutant_survivors,3eae9cc,24,bench,,,,,,,
