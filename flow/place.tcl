# Placement with timing repair

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/floorplan.odb
read_constraints
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/regions.tcl

# Spread the cells once to find where the flops sit
global_placement -density $place_density -skip_routability
source $flow_dir/scan_stitch.tcl

# Release the regions once the banks stand in their columns, so that timing may pull cells across
# the column edges and repair buffers and the clock tree may go wherever their loads are
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
save_stage place_stitched

# Place again for timing, with the chains in. The routability part of this placement reads the
# calibrated layer adjustments, so that it spreads the cells where the detailed router fails.
set_route_adjustments
global_placement -timing_driven -density $place_density -skip_initial_place -incremental
save_stage place_global

# Buffer every port, so that no port drives or loads logic in the band directly
buffer_ports -inputs -outputs

# Repair slew, load and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design
detailed_placement
save_stage place_repaired

# Repair setup at the slow corner
estimate_parasitics -placement
eval $repair_setup_config
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
save_stage place

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
