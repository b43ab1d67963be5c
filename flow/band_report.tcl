# Band traffic by bus, spread of each unit, and use of the channel mouths

if {![info exists block]} {
  source [file join [file dirname [info script]] common.tcl]
  read_db $build_dir/$::env(REPORT_STAGE).odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}
set report [open $build_dir/band_report.txt w]
proc note {line} {
  global report
  puts $report $line
  puts "flow: $line"
}

# Name a unit after the first part of an instance path
proc unit_of {name} {
  if {[regexp {^(u_\w+?)[.\\]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Label every instance with a unit: registers and macros by their names, other cells by the
# nearest labelled cells across nets of modest fan-out, since only the banks keep their names.
# A cell that several units reach at the same depth takes the unit with the most nets to it.
proc label_units {array_name} {
  upvar $array_name label
  set block [ord::get_db_block]
  set front {}
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      set label($inst) $unit
      lappend front $inst
    }
  }
  while {[llength $front]} {
    array unset votes
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > 40} {
          continue
        }
        foreach other $iterms {
          set neighbour [$other getInst]
          if {![info exists label($neighbour)]} {
            dict incr votes($neighbour) $label($inst)
          }
        }
      }
    }
    set front [array names votes]
    foreach inst $front {
      set best ""
      set most 0
      dict for {unit count} $votes($inst) {
        if {$count > $most} {
          set best $unit
          set most $count
        }
      }
      set label($inst) $best
    }
  }
}

# Name a bus after a register or macro pin, with bit and entry indices folded
proc bus_of {name} {
  regsub {\$_.*$} $name "" name
  regsub -all {\\} $name "" name
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\[\*\]$} $name "" name
  return $name
}

# Find the macros' outlines by bank, way and part
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set role [macro_role [$inst getName]]
    set macro_box([join $role ,]) [$inst getBBox]
  }
}
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
for {set bank 0} {$bank < 4} {incr bank} {
  set band_y0 [expr {max($band_y0, [$macro_box($bank,1,line_lo) yMax])}]
  set band_y1 [expr {min($band_y1, [$macro_box($bank,0,line_lo) yMin])}]
  set column_x0($bank) [$macro_box($bank,0,line_lo) xMin]
  set column_x1($bank) [$macro_box($bank,0,line_hi) xMax]
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
note [format "band from y %.1f to %.1f um (%.1f um)" [um $band_y0] [um $band_y1] [um [expr {$band_y1 - $band_y0}]]]

label_units label

# Measure each unit's spread: the bank's share inside its own column, the rest by centroid and extent
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![info exists label($inst)]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells($label($inst)) [list $x $y]
  set master [$inst getMaster]
  set area($label($inst)) [expr {[info exists area($label($inst))] ? $area($label($inst)) : 0.0}]
  set area($label($inst)) [expr {$area($label($inst)) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach unit [lsort [array names cells]] {
  set count [llength $cells($unit)]
  set sx 0.0
  set sy 0.0
  foreach point $cells($unit) {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set mx [expr {$sx / $count}]
  set my [expr {$sy / $count}]
  set vx 0.0
  set vy 0.0
  foreach point $cells($unit) {
    set vx [expr {$vx + ([lindex $point 0] - $mx) ** 2}]
    set vy [expr {$vy + ([lindex $point 1] - $my) ** 2}]
  }
  set line [format "%-9s %6d cells of %5.0f um2, centre (%5.1f, %5.1f) um, spread %5.1f x %5.1f um" $unit $count $area($unit) \
    [um $mx] [um $my] [um [expr {sqrt($vx / $count)}]] [um [expr {sqrt($vy / $count)}]]]
  if {[regexp {^u_bank(\d)$} $unit -> bank]} {
    set inside 0
    set away 0.0
    foreach point $cells($unit) {
      set x [lindex $point 0]
      if {$x >= $column_x0($bank) && $x <= $column_x1($bank)} {
        incr inside
      } else {
        set away [expr {$away + min(abs($x - $column_x0($bank)), abs($x - $column_x1($bank)))}]
      }
    }
    append line [format ", %.0f%% in its column, the rest %.1f um outside on average" \
      [expr {100.0 * $inside / $count}] [expr {$count > $inside ? [um $away] / ($count - $inside) : 0}]]
  }
  note $line
}

# Label each signal net by the bus that drives it: a register, a macro pin, a port, or the logic of a unit
proc driver_bus {net} {
  global label
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [bus_of [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      return "[bus_of $name]/[bus_of [[$iterm getMTerm] getName]]"
    }
    if {[unit_of $name] ne ""} {
      return [bus_of $name]
    }
    if {[info exists label($inst)]} {
      return "$label($inst) logic"
    }
  }
  return "other"
}

# Name the units that a net joins, driver first, so that a unit's own wires tell from those between units
proc unit_route {net} {
  global label
  set driver "port"
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set unit [expr {[info exists label($inst)] ? $label($inst) : "other"}]
    if {[$iterm isOutputSignal]} {
      set driver $unit
    } else {
      lappend sinks $unit
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks port
    }
  }
  set sinks [lsort -unique $sinks]
  if {$sinks eq [list $driver]} {
    return "within $driver"
  }
  return "$driver to [join $sinks {, }]"
}

# Cut the band at each bank's channel and at the column edges, and count the nets that cross it by bus
set cuts {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend cuts [list "bank $bank west edge" $column_x0($bank)]
  lappend cuts [list "bank $bank channel" [expr {([$macro_box($bank,0,line_lo) xMax] + [$macro_box($bank,0,line_hi) xMin]) / 2}]]
}
lappend cuts [list "bank 3 east edge" $column_x1(3)]
set tech [ord::get_db_tech]
set horizontal {}
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  lappend horizontal $layer
  set pitch($layer) [$layer getPitch]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set spans {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ni $horizontal} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax] [$layer getName]]
  }
  if {$spans eq ""} {
    continue
  }
  set bus ""
  foreach cut $cuts {
    lassign $cut cut_name x
    foreach span $spans {
      lassign $span x0 x1 layer_name
      if {$x0 < $x && $x1 > $x} {
        if {$bus eq ""} {
          set bus [driver_bus $net]
          set route [unit_route $net]
        }
        dict incr crossing($cut_name) $bus
        dict incr crossing_route($cut_name) $route
        dict incr crossing_layer($cut_name) $layer_name
        break
      }
    }
  }
}
set band_tracks ""
foreach layer $horizontal {
  append band_tracks [format " %s %d" [$layer getName] [expr {($band_y1 - $band_y0) / $pitch($layer)}]]
}
note "horizontal tracks across the band:$band_tracks"
foreach cut $cuts {
  set cut_name [lindex $cut 0]
  if {![info exists crossing($cut_name)]} {
    continue
  }
  set total 0
  dict for {bus count} $crossing($cut_name) {
    incr total $count
  }
  set layers ""
  dict for {layer_name count} $crossing_layer($cut_name) {
    append layers " $layer_name $count"
  }
  note [format "%s at x %.1f um: %d nets cross the band (%s)" $cut_name [um [lindex $cut 1]] $total [string trim $layers]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $crossing($cut_name)]
  foreach {bus count} [lrange $ranked 0 23] {
    note [format "  %5d  %s" $count $bus]
  }
  set within 0
  dict for {route count} $crossing_route($cut_name) {
    if {[string match "within *" $route]} {
      incr within $count
    }
  }
  note [format "  %5d of them join cells of one unit only; by units joined:" $within]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $crossing_route($cut_name)]
  foreach {route count} [lrange $ranked 0 23] {
    note [format "  %5d  %s" $count $route]
  }
}

# Count what passes each channel mouth: nets of the bank-way's own line macros, and others
set mouths {}
for {set bank 0} {$bank < 4} {incr bank} {
  foreach way {0 1} {
    set west $macro_box($bank,$way,line_lo)
    set east $macro_box($bank,$way,line_hi)
    if {$way == 0} {
      set box [list [$west xMax] [expr {[$west yMin] - 5 * $dbu}] [$east xMin] [$west yMin]]
    } else {
      set box [list [$west xMax] [$west yMax] [$east xMin] [expr {[$west yMax] + 5 * $dbu}]]
    }
    lappend mouths [list $bank $way $box]
    set own($bank,$way) 0
    set through($bank,$way) {}
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach mouth $mouths {
    lassign $mouth bank way box
    lassign $box mx0 my0 mx1 my1
    set inside 0
    foreach guide_box $boxes {
      lassign $guide_box x0 y0 x1 y1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set mine 0
    foreach iterm [$net getITerms] {
      set role [macro_role [[$iterm getInst] getName]]
      if {[lrange $role 0 1] eq [list $bank $way] && [lindex $role 2] in {line_lo line_hi}} {
        set mine 1
        break
      }
    }
    if {$mine} {
      incr own($bank,$way)
    } else {
      dict incr through($bank,$way) [driver_bus $net]
    }
  }
}
foreach mouth $mouths {
  lassign $mouth bank way box
  set others 0
  dict for {bus count} $through($bank,$way) {
    incr others $count
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $through($bank,$way)]
  note [format "bank %d way %d mouth (%.1f um wide): %d nets of its line macros, %d others, most: %s" $bank $way \
    [um [expr {[lindex $box 2] - [lindex $box 0]}]] $own($bank,$way) $others [lrange $ranked 0 7]]
}
close $report

# Count the nets that join each pair of units, ports counted by interface
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists label($inst)]} {
      lappend units $label($inst)
    }
  }
  foreach bterm [$net getBTerms] {
    regexp {^([a-z]+)_} [$bterm getName] -> prefix
    lappend units "port $prefix"
  }
  set units [lsort -unique $units]
  if {[llength $units] < 2 || [llength $units] > 6} {
    continue
  }
  foreach a $units {
    foreach b $units {
      if {$a < $b} {
        dict incr links "$a + $b"
      }
    }
  }
}
set report [open $build_dir/band_report.txt a]
foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $links] 0 79] {
  note [format "%6d nets join %s" $count $pair]
}
close $report
