run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
floorplan_trial_1,placeholder,global_route,-201.1,-6244.4,-6.8,5764,,29826
floorplan_trial_2,placeholder,global_route,,,,0,,29823
floorplan_trial_3,placeholder,global_route,,,,0,,29817
floorplan_trial_4,placeholder,global_route,-98.6,-1913.0,-3.6,0,,29770
first_synthesis,rtl_146667_cells,synthesis,-883.7,,,,,46917.9
first_floorplan,rtl_146667_cells,placement,-261.5,-313267.0,,,,51813
first_floorplan,rtl_146667_cells,global_route,-639.8,-2006354.4,-2.7,13561,,51813
sig_bits_256_trial,rtl_sig_bits_256,placement,-75.1,-46422.8,,,,46650
sig_bits_256_trial,rtl_sig_bits_256,global_route,-634.9,-1034932.4,-2.4,52757,,46650
second_floorplan,rtl_148203_cells,placement,-177.7,-142749.0,,,,52158
second_floorplan,rtl_148203_cells,global_route,-593.4,-2857390.1,-1.6,7595,,52158
utilization_50_trial,rtl_148203_cells,placement,-129.9,-104195.6,,,,52305
utilization_50_trial,rtl_148203_cells,global_route,-545.4,-1258492.8,0.6,1048,,52305
grid_pitch_6_trial,rtl_148203_cells,placement,-225.9,-241955.8,,,,52195
grid_pitch_6_trial,rtl_148203_cells,global_route,-633.2,-3260921.8,-1.5,4516,,52195
grid_pitch_6,rtl_150322_cells,placement,-240.4,-214071.3,,,,52392
grid_pitch_6,rtl_150322_cells,global_route,-663.7,-3246137.0,-0.1,11819,,52392
sig_bits_128,rtl_97767_cells,synthesis,-422.6,,,,,40439.3
sig_bits_128,rtl_97767_cells,placement,-90.1,-26764.8,,,,44333
sig_bits_128,rtl_97767_cells,global_route,-616.4,-2235525.7,-2.3,39073,,44333
sig_bits_128,rtl_97767_cells,clock_tree,-140.8,-120936.7,1.2,,,45194
regions_by_label,rtl_97767_cells,placement,-338.8,-448319.9,,,,44648
regions_by_label,rtl_97767_cells,global_route,-1364.4,-5244079.4,-2.3,186218,,44648
regions_shared_cells_free,rtl_97767_cells,placement,-170.5,-146292.6,,,,44420
regions_shared_cells_free,rtl_97767_cells,global_route,-1188.6,-5246818.1,-4.3,347064,,44420
regions_released_early,rtl_97767_cells,placement,-89.2,-61127.8,,,,44434
regions_released_early,rtl_97767_cells,global_route,-1180.9,-2337169.1,-3.4,81498,,44434
kept_banks,rtl_101896_cells,synthesis,-762.2,,,,,40798.5
kept_banks,rtl_101896_cells,placement,-114.8,-91267.5,,,,44380
kept_banks,rtl_101896_cells,global_route,-522.3,-1529348.4,-4.8,25960,,44380
kept_banks_regions_held,rtl_101896_cells,placement,-381.8,-887528.9,,,,44693
kept_banks_regions_held,rtl_101896_cells,global_route,-794.4,-3974885.9,-2.5,11373,,44693
middle_stripe_34um_trial,rtl_101896_cells,placement,-335.5,-880753.1,,,,44741
middle_stripe_34um_trial,rtl_101896_cells,global_route,-805.9,-4627356.1,-3.0,4222,,44741
kept_banks_regions_released,rtl_101896_cells,placement,-348.3,-786028.5,,,,44651
kept_banks_regions_released,rtl_101896_cells,global_route,-845.7,-3827212.3,-2.2,3965,,44651
kept_banks_regions_released,rtl_101896_cells,clock_tree,-343.2,-1033276.6,2.4,,,45245
pin_halos,rtl_101896_cells,placement,-358.3,-918525.8,,,,44831
pin_halos,rtl_101896_cells,global_route,-873.0,-3864065.9,-3.0,5992,,44831
chained_buses,rtl_101394_cells,synthesis,-1401.4,,,,,41146.7
chained_buses,rtl_101394_cells,placement,-187.3,-238994.8,,,,45265
chained_buses,rtl_101394_cells,global_route,-850.0,-2312293.0,-2.4,3122,,45265
chained_buses_no_regions,rtl_101394_cells,placement,-82.7,-78342.0,,,,44953
chained_buses_no_regions,rtl_101394_cells,global_route,-637.6,-3138599.0,-3.0,14922,,44953
chained_buses,rtl_101394_cells,clock_tree,-180.3,-320067.7,1.4,,,45896
chained_buses,rtl_101394_cells,route_global,,,,5657,,45896
store_paths_shortened,rtl_108258_cells,synthesis,-272.7,,,,,
store_paths_shortened,rtl_108258_cells,placement,-63.7,-3588.2,,,,45332
store_paths_shortened,rtl_108258_cells,clock_tree,-132.1,-10303.4,1.05,,,
store_paths_shortened,rtl_108258_cells,global_route,,,,10122,,
adders_barred,rtl_108258_cells,placement,-54.0,-2396.6,,,,45345
adders_barred_repair_area,rtl_108258_cells,placement,36.8,0.0,,,,45528
adders_barred_repair_area,rtl_108258_cells,clock_tree,-131.2,-227.0,1.16,,,
adders_barred_repair_area,rtl_108258_cells,global_route,,,,6961,,
return_bus_merged,rtl_104920_cells,synthesis,-256.2,,,,,41405.0
return_bus_merged,rtl_104920_cells,placement,24.0,0.0,,,,45030
return_bus_merged,rtl_104920_cells,global_route,,,,0,,45030
return_bus_merged,rtl_104920_cells,clock_tree,-49.0,-182.7,2.0,,,
return_bus_merged,rtl_104920_cells,route_global,-251,,,311,,
gates_split_chains_reordered,rtl_104751_cells,synthesis,-363.2,,,,,41364.5
gates_split_chains_reordered,rtl_104751_cells,placement,23.3,0.0,,,,45036
gates_split_chains_reordered,rtl_104751_cells,clock_tree,-76.4,-4682.1,1.6,,,46384
gates_split_chains_reordered,rtl_104751_cells,route_global,-199.5,,,11,,
gates_split_chains_reordered,rtl_104751_cells,detailed_route_6_iterations,-215.4,-84000.9,-6.08,0,214776,46384
whole_signoff,rtl_104751_cells,signoff_slow_fast,-194.8,-56720,-4.5,,,46384
station_enables_tried,rtl_106556_cells,synthesis,-209.6,,,,,41668.9
station_enables_tried,rtl_106556_cells,placement,-13.3,-299.7,,,,45728
station_enables_tried,rtl_106556_cells,clock_tree,-42.6,-21704.9,5.7,,,
station_enables_tried,rtl_106556_cells,route_global,-162.2,,,161,,
station_enables_tried,rtl_106556_cells,detailed_route_6_iterations,-298.9,-524490.0,-5.96,0,267829,
macro_straps_trial,rtl_104751_cells,clock_tree,-68.8,-1947.9,2.3,,,
macro_straps_trial,rtl_104751_cells,route_global,-196.0,,,13,,
macro_straps_trial,rtl_104751_cells,detailed_route_6_iterations,-265.6,-81528.3,-5.36,0,250643,
routability_flag_trial,rtl_104751_cells,placement,23.29,0.0,,,,45036
route_calibration_none,rtl_104751_cells,detailed_route_6_iterations,-215.43,-84000.88,-6.08,11,214776,
route_calibration_a4,rtl_104751_cells,route_global,-533.32,,-29.00,16995,,
route_calibration_a4,rtl_104751_cells,detailed_route_6_iterations,-326.94,-166333.16,-16.06,16995,78580,47503
grid_columns_trial,rtl_104751_cells,detailed_route_6_iterations,-324.68,-226501.94,-13.38,17519,92101,47230
ports_buffered_placer_adjusted,rtl_104751_cells,detailed_route_6_iterations,-357.35,-197397.16,-8.87,,76470,47470
macro_grid_spread_trial,rtl_104751_cells,detailed_route_6_iterations,,,,,103159,
setup_price_default_trial,rtl_104751_cells,detailed_route_6_iterations,-364.08,-319565.26,-3.99,,74231,
store_tag_port_layout,rtl_103448_cells,detailed_route_2_iterations,-1207.25,-1707736.40,-36.01,20000,911590,49099
store_tag_port_back_edge_grid,rtl_103448_cells,detailed_route_6_iterations,-521.67,-472151.48,-40.16,20000,118247,48595
route_to_router_stop,rtl_103448_cells,detailed_route_router_stop,-528.00,-490867.99,-40.72,20000,56535,48595
pins_as_planned_trial,rtl_103448_cells,detailed_route_router_stop,-512.40,-1046127.38,-13.70,20000,108405,47548
mouth_keepouts_shallow_trial,rtl_103448_cells,detailed_route_router_stop,-553.94,-835767.23,-2.09,20000,679106,47076
route_tree_held,rtl_103448_cells,detailed_route_router_stop,-394.96,-362400.85,-12.88,20000,90921,47517
route_tree_held_no_vt_swap,rtl_103448_cells,detailed_route_router_stop,-437.34,-503265.24,-19.30,20000,65242,47513
valid_flat_trial,rtl_103448_cells,detailed_route_router_stop,-341.77,-245751.58,-10.57,13703,17148,47812
valid_flat_stubs_trial,rtl_103448_cells,detailed_route_router_stop,,,,,12328,
mouth_14um_trial,rtl_103448_cells,route_global,-630.76,,-30.52,16034,,
valid_flat,rtl_103448_cells,detailed_route_router_stop,-330.44,-330239.85,-6.42,13776,20172,47625
valid_flat_grid_mended,rtl_103448_cells,detailed_route_router_stop,-354.88,-388533.11,-2.20,14317,12756,47745
valid_channels_trial,rtl_103448_cells,detailed_route_router_stop,-182.44,-98149.01,-3.82,12369,18,47435
valid_channels,rtl_103448_cells,detailed_route_router_stop,-202.63,-45450.18,-1.00,12442,0,47656
whole_signoff_valid_flat,rtl_103448_cells,signoff_slow_fast,-313.8,-248400,-4.1,,,47625
station_enables_channels,rtl_106866_instances,detailed_route_router_stop,-290.57,-553980.29,3.56,,0,48133
release_1_0,rtl_103448_cells,signoff_slow_fast,-180.2,-30720,-0.66,,0,47656
useful_skew_eco_trial,rtl_103448_cells,eco_repaired_route_stopped,-175.08,-33687.27,7.92,,108210,
closing_eco,rtl_103448_cells,detailed_route_router_stop,-151.81,-23433.08,3.74,,0,47869
closing_eco_signoff,rtl_103448_cells,signoff_slow_fast,-129.0,-15420,1.7,,0,47869
gated_tree_baseline,rtl_103448_cells,cts_tree_repair_design,-316.4,-27132.4,-45.6,,,
gated_tree_one_level,rtl_103448_cells,cts_tree_repair_design,-284.0,-60505.2,-99.8,,,
gated_tree_three_levels,rtl_103448_cells,cts_tree_repair_design,-274.0,-56967.7,-50.1,,,
drain_combo_flow,rtl_108108_cells,eco_detailed_route,-367.42,-354532.23,4.85,,0,48807
signoff_repeat_e8af9ea,rtl_103448_cells,signoff_slow_fast,-129.0,-15420,1.7,,0,47869
repairs_route,rtl_107211_cells,route_detailed,-199.65,-78498.46,-1.73,12998,0,48038
repairs_eco_port_buffers,rtl_107211_cells,eco_detailed_route,-151.84,-42465.60,4.20,,0,48321
signoff_stopped_b85d0b4,rtl_107211_cells,signoff_slow_fast,-136.3,-32320,,,,
signoff_7e34215,rtl_107211_cells,signoff_slow_fast,-137.3,-33280,2.5,,0,
selects_per_group,rtl_108219_cells,eco_detailed_route,-168.34,-18213.15,-0.60,,0,48187
selects_per_group_signoff_slack,rtl_108219_cells,signoff_slow_fast,-149.8,-12830,-2.48,,,
snoop_free_tag_read,rtl_with_snoop_read,cts,-81.81,-1081.81,1.58,,,
snoop_free_tag_read_stopped,rtl_with_snoop_read,detailed_route_iteration_8,,,,156653,66431,
selects_per_group_routed_hold_round,rtl_108219_cells,eco_detailed_route,-168.25,-18215.52,3.84,,0,48190
eco_sizing_8c8c58a,rtl_108219_cells,eco_detailed_route,-82.02,-15090.91,3.60,,0,48194
signoff_dbb7352,rtl_108219_cells,signoff_slow_fast,-69.9,-9859,3.8,,0,48194
