# Global route of the tree's database with trial layer adjustments

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_layers

# Take the trial's adjustments in place of the flow's
set route_adjustments $::env(CALIBRATION_ADJUSTMENTS)
puts "flow: layer adjustments $route_adjustments"
set_route_adjustments
set report $::env(CALIBRATION_REPORT)
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose
