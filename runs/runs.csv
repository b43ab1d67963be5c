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
