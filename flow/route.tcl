# Global and detailed routing, antennas and fill

source [file join [file dirname [info script]] common.tcl]

read_views [list $slow_corner $fast_corner]
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_layers
set block [ord::get_db_block]

# Route globally on the calibrated layer adjustments. On this model the band overflows, as the
# detailed router finds, so the overflow is reported and the detailed route's count is what the
# flow checks.
set_route_adjustments
file delete -force $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -allow_congestion -verbose
set overflow_edges 0
if {[file exists $build_dir/route_congestion.rpt]} {
  set channel [open $build_dir/route_congestion.rpt]
  set overflow_edges [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "flow: global route leaves $overflow_edges gcell edges over capacity"

# Hold the built tree as it is through the repairs on global routes. Once legalization moved
# one of its leaf buffers, the net above it was routed again round the crowded band, its
# leaves came 160 ps late, and hold repair padded thousands of paths against that detour.
set clock_nets {}
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && ![$master isSequential] && ![$master isBlock]} {
      $inst setPlacementStatus FIRM
      incr clock_cells
    }
  }
}
set_dont_touch [get_nets $clock_nets]
puts "flow: held [llength $clock_nets] clock nets and $clock_cells tree cells through the repairs"

# Repair timing on the global routes and update the routes of what changed
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design

# Swap no threshold voltages here, because on these wires the repair holds on to its swaps and
# took the SLVT share from 18% to 34%, past the specification's 28%
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

# Stop the flow if hold repair runs away. On a netlist whose global-route timing broke down it once
# put in 41,617 buffers (27% of the cells), where it now takes about 2,000 (1.3%).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $route_hold_buffer_percent
detailed_placement

# Update the routes of the repaired nets. The repair's cells may leave a little overflow,
# which detailed routing is left to take up, so the count is reported and not enforced.
global_route -end_incremental
unset_dont_touch [get_nets $clock_nets]
check_placement
save_stage route_global

# Route in detail until the router's own stop: it rests once two starts in a row leave as many
# violations as the start before them, so the count no longer falls
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
save_stage route_detailed
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "flow: $markers routing violations"

# Check antennas. The technology LEF has no antenna rules, so there is nothing to repair with diodes.
set antenna_violations [check_antennas]
puts "flow: $antenna_violations antenna violations"

# Fill the rows with fillers of all three threshold flavours, because each gap takes the
# implant of the cells beside it, and join the new cells' supply pins
set fillers {}
foreach pattern $filler_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $pattern _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
save_stage route

# Count unrouted nets and time the routed wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "flow: $unrouted unrouted nets"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
