# Threshold swap on the routed database: cells on paths that miss setup go to their SLVT twin,
# which has the same footprint and pins, so the wires stay. The share of SLVT cells is held under
# a cap below the specification's 28%.

# SLVT twin of a master name, or nothing
proc vt_twin {master_name} {
  if {[regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

# Counts of standard cells and of SLVT cells, without taps, fillers and decaps
proc vt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# One round over the paths under the target: returns the number of cells swapped
proc vt_swap_round {round target_ps path_count share_cap} {
  lassign [vt_counts] cells slvt
  set budget [expr {int(floor($share_cap * $cells)) - $slvt}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max $target_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set inst [$block findInst $inst_name]
      set twin [vt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      if {$swapped >= $budget} {
        puts "vt: round $round reached the cap of [format %.1f [expr {100.0 * $share_cap}]]% SLVT"
        return $swapped
      }
      $inst swapMaster $twin_master
      incr swapped
    }
  }
  puts "vt: round $round swapped $swapped cells to SLVT"
  return $swapped
}
