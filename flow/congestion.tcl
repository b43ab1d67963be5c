# Congestion of a global route: M6 over the rows, a map in bins, channels and mouths

if {![info exists block]} {
  source [file join [file dirname [info script]] common.tcl]
  read_db $build_dir/global_route.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# Count M6 tracks over each macro row: those the grid takes and those the routes use
set m6 [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $m6]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] y1 x0 x1
      dict set rows $key [list $y1 [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      dict set rows $key [list [$box yMax] [$box xMin] [$box xMax]]
    }
  }
}
dict for {row_y0 extent} $rows {
  lassign $extent row_y1 row_x0 row_x1
  set first [expr {($row_y0 - $track_origin + $track_pitch - 1) / $track_pitch}]
  set last [expr {($row_y1 - $track_origin) / $track_pitch}]
  set tracks [expr {$last - $first + 1}]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne $m6 && ![$shape isVia]} {
          continue
        }
        if {[$shape isVia]} {
          set boxes {}
          foreach via_box [$shape getViaBoxes] {
            if {[$via_box getTechLayer] eq $m6 && [$via_box xMax] > $row_x0 && [$via_box xMin] < $row_x1} {
              lappend boxes [list [$via_box yMin] [$via_box yMax]]
            }
          }
        } elseif {[$shape xMax] > $row_x0 && [$shape xMin] < $row_x1} {
          set boxes [list [list [$shape yMin] [$shape yMax]]]
        } else {
          set boxes {}
        }
        foreach y $boxes {
          lassign $y y0 y1
          if {$y1 < $row_y0 || $y0 > $row_y1} {
            continue
          }
          set spacing [$m6 getSpacing]
          set t0 [expr {max($first, ($y0 - $spacing - $track_origin + $track_pitch - 1) / $track_pitch)}]
          set t1 [expr {min($last, ($y1 + $spacing - $track_origin) / $track_pitch)}]
          for {set t $t0} {$t <= $t1} {incr t} {
            dict set taken $t 1
          }
        }
      }
    }
  }
  # Count the nets that cross each cut through the row on M6, every 5 um
  set cuts {}
  for {set x [expr {$row_x0 + 5 * $dbu}]} {$x < $row_x1} {incr x [expr {5 * $dbu}]} {
    lappend cuts $x
  }
  set crossing [lrepeat [llength $cuts] 0]
  foreach net [$block getNets] {
    set spans {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMax] > $row_y0 && [$box yMin] < $row_y1} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    if {$spans eq ""} {
      continue
    }
    set index 0
    foreach x $cuts {
      foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
          lset crossing $index [expr {[lindex $crossing $index] + 1}]
          break
        }
      }
      incr index
    }
  }
  set busiest [tcl::mathfunc::max {*}$crossing]
  set busiest_x [lindex $cuts [lsearch $crossing $busiest]]
  puts [format "flow: M6 over the row at y %.1f um: %d tracks, %d taken by the grid, %d free, at most %d nets across (x %.0f um)" \
    [expr {$row_y0 / double($dbu)}] $tracks [dict size $taken] [expr {$tracks - [dict size $taken]}] $busiest [expr {$busiest_x / double($dbu)}]]
}

# Write the routes' demand over the tracks in bins of 5 um, by direction
set bin [expr {5 * $dbu}]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x1 die_y1
set columns [expr {($die_x1 + $bin - 1) / $bin}]
set rows [expr {($die_y1 + $bin - 1) / $bin}]
set demand(H) [lrepeat [expr {$columns * $rows}] 0.0]
set demand(V) [lrepeat [expr {$columns * $rows}] 0.0]
set capacity(H) [lrepeat [expr {$columns * $rows}] 0.0]
set capacity(V) [lrepeat [expr {$columns * $rows}] 0.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  set tracks_per_bin [expr {double($bin) / [$layer getPitch]}]
  set under_macros [expr {$layer_name in {M2 M3 M4}}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tracks $tracks_per_bin
      if {$under_macros} {
        set cx [expr {$column * $bin + $bin / 2}]
        set cy [expr {$row * $bin + $bin / 2}]
        foreach box $macro_boxes {
          lassign $box x0 y0 x1 y1
          if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            set tracks 0
            break
          }
        }
      }
      set index [expr {$row * $columns + $column}]
      lset capacity($direction) $index [expr {[lindex $capacity($direction) $index] + $tracks}]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] < 2} {
      continue
    }
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set row [expr {$y0 / $bin}]} {$row <= min($rows - 1, ($y1 - 1) / $bin)} {incr row} {
      for {set column [expr {$x0 / $bin}]} {$column <= min($columns - 1, ($x1 - 1) / $bin)} {incr column} {
        if {$direction eq "H"} {
          set share [expr {double(min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)) / $bin}]
        } else {
          set share [expr {double(min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)) / $bin}]
        }
        set index [expr {$row * $columns + $column}]
        lset demand($direction) $index [expr {[lindex $demand($direction) $index] + $share}]
      }
    }
  }
}
set map [open $build_dir/congestion_map.csv w]
puts $map "x_um,y_um,horizontal_use,vertical_use"
set hot 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    set use {}
    foreach direction {H V} {
      set tracks [lindex $capacity($direction) $index]
      lappend use [expr {$tracks > 0 ? [lindex $demand($direction) $index] / $tracks : 0.0}]
    }
    if {max([lindex $use 0], [lindex $use 1]) > 0.9} {
      incr hot
    }
    puts $map [format "%.1f,%.1f,%.3f,%.3f" [expr {$column * 5.0}] [expr {$row * 5.0}] {*}$use]
  }
}
close $map
puts "flow: congestion map in bins of 5 um, $hot of [expr {$rows * $columns}] bins above 90% of their tracks"

# Report the busiest bin inside each channel and in the band before its mouth
set mouth_depth [expr {10 * $dbu}]
proc busiest {x0 y0 x1 y1} {
  global bin columns rows demand capacity
  set most 0.0
  for {set row [expr {max(0, $y0 / $bin)}]} {$row <= min($rows - 1, ($y1 - 1) / $bin)} {incr row} {
    for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, ($x1 - 1) / $bin)} {incr column} {
      set center_x [expr {$column * $bin + $bin / 2}]
      set center_y [expr {$row * $bin + $bin / 2}]
      if {$center_x < $x0 || $center_x > $x1 || $center_y < $y0 || $center_y > $y1} {
        continue
      }
      set index [expr {$row * $columns + $column}]
      foreach direction {H V} {
        set tracks [lindex $capacity($direction) $index]
        if {$tracks > 0} {
          set most [expr {max($most, [lindex $demand($direction) $index] / $tracks)}]
        }
      }
    }
  }
  return $most
}
foreach inst [$block getInsts] {
  if {[regexp {u_bank(\d)\W+u_way(\d)\W+u_line_(lo|hi)\W} [$inst getName] -> bank way part]} {
    set line($bank,$way,$part) [$inst getBBox]
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  foreach way {0 1} {
    set west $line($bank,$way,lo)
    set east $line($bank,$way,hi)
    set channel_use [busiest [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    if {$way == 0} {
      set mouth_use [busiest [$west xMax] [expr {[$west yMin] - $mouth_depth}] [$east xMin] [$west yMin]]
    } else {
      set mouth_use [busiest [$west xMax] [$west yMax] [$east xMin] [expr {[$west yMax] + $mouth_depth}]]
    }
    puts [format "flow: bank %d way %d: busiest bin %.0f%% in the channel, %.0f%% at its mouth" \
      $bank $way [expr {100 * $channel_use}] [expr {100 * $mouth_use}]]
  }
}
