stage,run,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth,synth_width_4,,,,,,914898
synth,synth_width_8,,,,,,986032
synth,synth_width_16,,,,,,1205337
place,place_width_8,-0.059,,,5,,
cts,cts_width_8,0.995,0,0.100,,,
route,route_width_8_global_estimate,0.920,0,0.047,,0,
cts,cts_sram_balance,0.686,0,0.100,,,
route,route_sram_balance_global_estimate,0.657,0,0.089,0,0,
finish,finish_extracted_before_eco,-0.279,-0.546,0.075,,0,
finish,finish_eco_extracted,0.350,0,0.089,,0,1254748
bench,workload_width_4_no_fifo,,,,,,
bench,workload_width_4_fifo,,,,,,
synth,synth_width_4_fifo,,,,,,959633
place,place_frozen_rtl,-0.059,,,,,
finish,finish_frozen_rtl_extracted,0.264,0,0.091,0,0,1370514
cts,cts_fifo_netlist,0.625,0,0.101,,,
route,route_fifo_netlist_global_estimate,0.572,0,0.075,0,0,
finish,finish_fifo_extracted_before_eco,-0.686,,0.064,,0,
signoff,signoff_final,0.284,0,0.117,0,0,1325824
signoff,signoff_closure_clean_rebuild,0.284,0,0.117,0,0,1325824
signoff,cts_clock_wire_rc_trial_slack_only,0.211,0,0.116,,,
signoff,signoff_make_signoff_8724f0e,0.284,0,0.117,0,0,1325824
signoff,release_1_0_8724f0e,0.284,0,0.117,0,0,1325824
signoff,timing_only_1_0_layout_on_libs_ref_0p1p4,0.075,0,0.079,,,
finish,finish_signoff_extraction_on_1_0_route,0.014,0,0.100,,0,
place,place_platform_wire_rc,0.667,,,,,
cts,cts_platform_wire_rc,0.592,0,0.101,,,
route,route_platform_wire_rc_global_estimate,0.517,0,-0.071,0,0,
finish,finish_platform_wire_rc_extracted_before_eco,0.583,,-0.034,,0,
finish,finish_platform_wire_rc_eco_extracted,0.573,0,0.074,,0,1322518
signoff,signoff_make_signoff_8265690_libs_ref_0p1p4,0.573,0,0.074,0,0,1330362
signoff,release_1_1_8265690,0.573,0,0.074,0,0,1330362
route,route_grid_50p4_centred_offset,0.493,,-0.108,0,60,
route,route_grid_50p4_searched_offset,0.572,,-0.092,0,0,
finish,finish_grid_50p4_eco_extracted,0.271,0,0.088,,0,1329003
signoff,signoff_make_signoff_e80368c_grid_50p4,0.271,0,0.088,0,0,1336863
finish,finish_static_nets_eco_extracted,0.270,0,0.088,,0,1329008
signoff,signoff_make_signoff_26341cc_release_1_1,0.270,0,0.088,0,0,1336868
signoff,release_1_1_26341cc,0.270,0,0.088,0,0,1336868
finish,finish_1_2_base_spares_trees_eco_extracted,0.165,0,0.091,,0,1333564
eco,eco_1_2_truncated_saturation_id2_extracted,0.163,0,0.091,,0,1333564
signoff,signoff_make_signoff_211aa89_release_1_2_base,0.164,0,0.090,0,0,1341424
signoff,signoff_make_signoff_211aa89_release_1_2_eco,0.162,0,0.090,0,0,1341424
signoff,release_1_2_base_211aa89,0.164,0,0.090,0,0,1341424
signoff,release_1_2_eco_211aa89,0.162,0,0.090,0,0,1341424
signoff,trial_8f0fd54_first_1_3_layout,0.492,0,0.060,0,1,1219500
signoff,signoff_make_signoff_f94ee62_release_1_3,0.298,0,0.086,0,0,1244695
signoff,release_1_3_f94ee62,0.298,0,0.086,0,0,1244695
finish,first_1_4_layout_cb339a4_finish_stage,0.124,0,0.084,,,
signoff,partial_timing_1_4_3f0ee97_main_build,0.320,0,0.084,,,
signoff,signoff_make_signoff_2d1cd10_release_1_4,0.490,0,0.081,0,0,1232273
signoff,release_1_4_2d1cd10,0.490,0,0.081,0,0,1232273
route,route_stage_1_5_a72d0ba_main_build,-0.156,,-0.097,,0,
finish,finish_stage_1_5_a72d0ba_main_build,0.450,,0.085,,0,
signoff,partial_timing_1_5_a72d0ba_main_build,0.450,0,0.085,,,
signoff,signoff_make_signoff_6794a8a_first_1_5_clone,0.450,0,0.085,0,0,1232424
signoff,signoff_make_signoff_f236e8f_release_1_5,0.450,0,0.085,0,0,1232424
signoff,release_1_5_f236e8f,0.450,0,0.085,0,0,1232424
route,route_stage_1_6_8c3c48c_release_clone,0.717,,-0.135,,0,
finish,finish_stage_1_6_8c3c48c_release_clone,0.616,,0.077,,0,
signoff,signoff_make_signoff_8c3c48c_release_1_6,0.617,0,0.077,0,0,1244339
route,route_stage_1_7_e6cb591_release_clone,0.717,,-0.135,,0,
finish,finish_stage_1_7_e6cb591_release_clone,0.616,,0.077,,0,
signoff,signoff_make_signoff_e6cb591_release_1_7,0.617,0,0.077,0,0,1244339
