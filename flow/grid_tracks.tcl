# Tracks that the power grid takes in the band

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Find the band between the two rows of line macros
set die [$block getDieArea]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band_y0 [$die yMin]
set band_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $center_y} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  } else {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  }
}
set band_x0 [$die xMin]
set band_x1 [$die xMax]
puts [format "flow: band %.2f to %.2f um in y, %.2f to %.2f um in x" \
  [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}] [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}]]

# Collect the supply shapes on each routing layer, vias' pads included
proc add_shape {layer x0 y0 x1 y1} {
  global shapes
  lappend shapes([$layer getName]) [list $x0 $y0 $x1 $y1]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            add_shape $layer [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
      } else {
        add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Count, on every track of each signal layer inside the band, the length that a supply shape takes
# with the layer's spacing and half a wire around it, and the tracks that a shape breaks
set report [open $::env(GRID_REPORT) w]
puts $report "layer direction tracks blocked_pct broken_pct median_free_run_um"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {$horizontal} {
    set positions [$grid getGridY]
    set low $band_y0
    set high $band_y1
    set span [expr {$band_x1 - $band_x0}]
  } else {
    set positions [$grid getGridX]
    set low $band_x0
    set high $band_x1
    set span [expr {$band_y1 - $band_y0}]
  }
  set tracks {}
  foreach position $positions {
    if {$position > $low && $position < $high} {
      lappend tracks $position
    }
  }
  if {[llength $tracks] < 2} {
    error "flow: layer $layer_name has no tracks in the band"
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  array unset cover
  if {[info exists shapes($layer_name)]} {
    foreach shape $shapes($layer_name) {
      lassign $shape x0 y0 x1 y1
      if {$horizontal} {
        lassign [list $y0 $y1 $x0 $x1 $band_x0 $band_x1] across0 across1 along0 along1 limit0 limit1
      } else {
        lassign [list $x0 $x1 $y0 $y1 $band_y0 $band_y1] across0 across1 along0 along1 limit0 limit1
      }
      set along0 [expr {max($limit0, $along0 - $keep)}]
      set along1 [expr {min($limit1, $along1 + $keep)}]
      if {$along1 <= $along0} {
        continue
      }
      set index0 [expr {int(ceil(($across0 - $keep - $first) / double($pitch)))}]
      set index1 [expr {int(floor(($across1 + $keep - $first) / double($pitch)))}]
      for {set index [expr {max(0, $index0)}]} {$index <= min($index1, [llength $tracks] - 1)} {incr index} {
        set position [expr {$first + $index * $pitch}]
        if {$position - $keep < $across1 && $position + $keep > $across0} {
          lappend cover($index) [list $along0 $along1]
        }
      }
    }
  }

  # Merge each track's covered intervals, and note the free runs between them on broken tracks
  set blocked 0
  set broken 0
  set runs {}
  set limit0 [expr {$horizontal ? $band_x0 : $band_y0}]
  set limit1 [expr {$horizontal ? $band_x1 : $band_y1}]
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {![info exists cover($index)]} {
      continue
    }
    incr broken
    set end $limit0
    foreach interval [lsort -integer -index 0 $cover($index)] {
      lassign $interval start stop
      if {$start > $end} {
        lappend runs [expr {$start - $end}]
      }
      if {$stop > $end} {
        set blocked [expr {$blocked + $stop - max($start, $end)}]
        set end $stop
      }
    }
    if {$limit1 > $end} {
      lappend runs [expr {$limit1 - $end}]
    }
  }
  set median 0
  if {[llength $runs]} {
    set median [lindex [lsort -integer $runs] [expr {[llength $runs] / 2}]]
  }
  set total [expr {double([llength $tracks]) * $span}]
  set line [format "%s %s %d %.1f %.1f %.1f" $layer_name [expr {$horizontal ? "horizontal" : "vertical"}] [llength $tracks] \
    [expr {100.0 * $blocked / $total}] [expr {100.0 * $broken / [llength $tracks]}] [expr {$median / double($dbu)}]]
  puts $report $line
  puts "flow: $line"
}
close $report
