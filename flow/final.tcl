# Final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

read_views [list $slow_corner $fast_corner]
read_db $build_dir/eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# Write the layout before extraction
save_stage final
write_verilog $build_dir/final.v

# Extract the routed wires and time both corners on them, with the router's own extraction options
if {![info exists extraction_options]} {
  set extraction_options {}
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/final.spef
}

# Read the constraints after the parasitics, since the port budgets count from the mean clock
# arrival on the extracted wires
read_constraints
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
