# Closing ECO on the routed database: cells on paths that miss setup go to SLVT, hold is repaired
# on the extracted wires, and what changed is placed and routed again

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Threshold swap: rounds, paths read in each, and the cap on the SLVT share, under the specification's 28%
set vt_rounds 6
set vt_paths 3000
set vt_share_cap 0.25
# Paths under this setup slack swap too, so that hold repair and the new routes leave them met
set vt_target 10

read_views [list $slow_corner $fast_corner]
read_db $build_dir/route.odb
set ::clock_tree_built 1
set_layers
set block [ord::get_db_block]

# Extract the routed wires and read them before the constraints, since the port budgets count
# from the mean clock arrival on these wires
if {![info exists extraction_options]} {
  set extraction_options {}
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/eco_routed.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
puts "flow: eco starts"
report_worst_slack -max
report_tns
report_worst_slack -min

remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Threshold swap on the paths under the target, in the functional mode with the scan enable held low
proc swap_rounds {} {
  global vt_rounds vt_target vt_paths vt_share_cap
  set_case_analysis 0 [get_ports scan_en]
  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set swapped [vt_swap_round $round $vt_target $vt_paths $vt_share_cap]
    report_worst_slack -max
    report_tns
    if {$swapped == 0} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
}

# Hold repair with the scan enable free, so that the chains' paths get it too
proc hold_repair {} {
  global hold_margin route_hold_buffer_percent
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $route_hold_buffer_percent
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Size up the cells of the paths that still miss setup after the swap, on the routed wires
proc size_round {} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -sequence size -skip_vt_swap -max_passes 5
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -max
  report_tns
}

# Swap, size, repair hold, and swap again on the paths that hold repair slowed, since its cells
# and sizes take some setup slack; the last hold repair mends what the second swap sped up
set slvt_before [lindex [vt_counts] 1]
swap_rounds
size_round
hold_repair
swap_rounds
hold_repair
lassign [vt_counts] cells slvt
puts "flow: [expr {$slvt - $slvt_before}] cells swapped to SLVT, [format %.2f [expr {100.0 * $slvt / $cells}]]% SLVT"

# Buffer again the ports whose buffer a timing repair rebuilt into logic, so that no port meets
# logic directly. Each new buffer goes 2 um inside the port's edge, and nothing repairs after it.
set port_buffer_cell BUFx4_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + 2.0), [$die xMax] / double($dbu) - 2.0)}]
  set y [expr {min(max($y, [$die yMin] / double($dbu) + 2.0), [$die yMax] / double($dbu) - 2.0)}]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] -buffer_name eco_port_buffer
  puts "flow: buffered port [$bterm getName] again"
  incr rebuffered
}
puts "flow: $rebuffered ports buffered again"
puts "flow: eco added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Place the new and resized cells, and only those, and route what changed
proc place_and_route_changes {masters_before} {
  global build_dir filler_cells
  set block [ord::get_db_block]
  set locked {}
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    # A threshold twin has the same footprint and pins, so it stays where it is
    set master_now [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    if {[dict exists $masters_before $name] && [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $masters_before $name] {}] eq $master_now} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    } else {
      incr moved_cells
    }
  }
  puts "flow: $moved_cells new or resized cells to place"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental

  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build_dir/eco_drc.rpt]} {
    set channel [open $build_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }

  set fillers {}
  foreach pattern $filler_cells {
    foreach flavour {R L SL} {
      lappend fillers [regsub {_R$} $pattern _$flavour]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  return $markers
}

# Count unrouted nets and time the routed wires, with the scan enable free
proc time_routed_wires {} {
  global build_dir platform_dir extraction_options slow_corner fast_corner
  set block [ord::get_db_block]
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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
  write_spef $build_dir/eco_final.spef
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/eco_final.spef
  }
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

set markers [place_and_route_changes $masters_before]
time_routed_wires

# Repair hold once more on the routed wires where the new routes left an end under the margin.
# The estimated wires of the first repair differ from the routed ones by a few ps, mostly on
# scan links between units.
set short_ends [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]]
puts "flow: $short_ends ends under the hold margin of $hold_margin ps on the routed wires"
if {$short_ends > 0} {
  remove_fillers
  global_route -start_incremental
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  puts "flow: routed hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  set markers [place_and_route_changes $masters_before]
  time_routed_wires
}
puts "flow: $markers routing violations after the eco"
save_stage eco

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
