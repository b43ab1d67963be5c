# Global route and its congestion

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/place.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_route_adjustments
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
save_stage global_route

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10

source $flow_dir/congestion.tcl
