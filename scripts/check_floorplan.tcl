# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Area of a union of boxes {x0 y0 x1 y1}, by strips between their x edges
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set xa [lindex $edges $i]
    set xb [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    incr area [expr {$covered * ($xb - $xa)}]
  }
  return $area
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

puts "check_floorplan: reading $::env(CHECK_DB)"
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Check the outline's shape
set ratio [expr {double($die_width) / $die_height}]
result outline [expr {abs($ratio - $aspect_ratio) <= 0.05 * $aspect_ratio}] \
  "[um $die_width] x [um $die_height] um, width over height [format %.3f $ratio] against $aspect_ratio"

# Find the macros by bank, way and part
proc macro_role {name} {
  if {[regexp {u_bank(\d)\W+u_way(\d)\W+u_(line_lo|line_hi|tag|valid)\W} $name -> bank way part]} {
    return [list $bank $way $part]
  }
  return {}
}
set macro_boxes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set role [macro_role [$inst getName]]
    if {$role ne ""} {
      set macro([join $role ,]) $inst
    }
    lappend macro_boxes [box_list [$inst getBBox]]
  } else {
    lappend cells $inst
  }
}
result macro_count [expr {[array size macro] == 32 && [llength $macro_boxes] == 32}] \
  "[array size macro] of [llength $macro_boxes] macros named by bank, way and part"

# Check rows, orientations and the pin edges facing each channel
set orient_ok 1
set row_ok 1
set order_ok 1
set detail ""
foreach way {0 1} {
  if {$way == 0} {
    set expect {line_lo MY line_hi R0}
  } else {
    set expect {line_lo R180 line_hi MX}
  }
  set previous_x -1
  for {set bank 0} {$bank < 4} {incr bank} {
    foreach {part orient} $expect {
      set inst $macro($bank,$way,$part)
      if {[$inst getOrient] ne $orient} {
        set orient_ok 0
        append detail " [$inst getName] is [$inst getOrient], not $orient;"
      }
      set box [$inst getBBox]
      if {$way == 0 && $die_y1 - [$box yMax] > $dbu} {
        set row_ok 0
        append detail " [$inst getName] is not on the north edge;"
      }
      if {$way == 1 && [$box yMin] - $die_y0 > $dbu} {
        set row_ok 0
        append detail " [$inst getName] is not on the south edge;"
      }
      if {[$box xMin] <= $previous_x} {
        set order_ok 0
        append detail " [$inst getName] is out of bank order;"
      }
      set previous_x [$box xMin]
    }
  }
}
result macro_orientation $orient_ok "line macros mirrored so both pin edges face the channel, south row flipped;$detail"
result macro_rows $row_ok "way 0 along the north edge, way 1 along the south edge"
result bank_order $order_ok "banks 0 to 3 from west to east"

# Check the tag macros beside each mouth, never across it, and the byte-valid macros in their channels at the die's
# edge, with room for pins on both sides
set mouth_ok 1
set detail ""
set channels {}
set pin_room [expr {5 * $dbu}]

# A tag macro against its line macro leaves its corner pin out of the router's reach
set tag_gap_min [expr {$dbu / 2}]
foreach way {0 1} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set west [$macro($bank,$way,line_lo) getBBox]
    set east [$macro($bank,$way,line_hi) getBBox]
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    lappend channels [list $bank $way $channel]

    set box [$macro($bank,$way,tag) getBBox]
    set across [expr {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin]}]
    if {$way == 0} {
      set gap [expr {[$west yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$west yMax]}]
    }
    set beside [expr {$gap >= $tag_gap_min && $gap <= $dbu}]
    set near [expr {abs([$box xMax] - [$west xMax]) <= $dbu || abs([$box xMin] - [$east xMin]) <= $dbu}]
    if {$across || !$beside || !$near} {
      set mouth_ok 0
      append detail " [$macro($bank,$way,tag) getName] is not beside the mouth, half a micron to a micron off its line macro;"
    }

    set box [$macro($bank,$way,valid) getBBox]
    set inside [expr {[$box xMin] - [$west xMax] >= $pin_room && [$east xMin] - [$box xMax] >= $pin_room}]
    if {$way == 0} {
      set at_edge [expr {$die_y1 - [$box yMax] <= $dbu}]
    } else {
      set at_edge [expr {[$box yMin] - $die_y0 <= $dbu}]
    }
    set pins_west [expr {[$macro($bank,$way,valid) getOrient] in {R0 MX}}]
    if {!$inside || !$at_edge || !$pins_west} {
      set mouth_ok 0
      append detail " [$macro($bank,$way,valid) getName] is not in its channel at the die's edge with pins west;"
    }
  }
}
result macro_mouth $mouth_ok "tag macros beside each channel mouth at the band edge and off their line macros, byte-valid macros in their channels at the die's edge;$detail"

# Check macros on the manufacturing grid with M4 pins on track
set grid [expr {round([$tech getManufacturingGrid])}]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
set grid_ok 1
set detail ""
foreach name [array names macro] {
  set inst $macro($name)
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    set grid_ok 0
    append detail " [$inst getName] off grid;"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch} {
      set grid_ok 0
      append detail " [$inst getName] pin [[$iterm getMTerm] getName] off track;"
    }
    break
  }
}
result macro_grid $grid_ok "macros on the manufacturing grid, M4 pins on track;$detail"

# Check keep-outs: every channel and mouth under hard blockages, and no cell in one
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_list [$blockage getBBox]]
  }
}
set keepout_ok 1
set detail ""
foreach entry $channels {
  lassign $entry bank way channel
  set covered [union_area [concat [list] [lmap box $blockages {
    lassign $box x0 y0 x1 y1
    lassign $channel cx0 cy0 cx1 cy1
    if {![overlaps $box $channel]} { continue }
    list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
  }]]]
  lassign $channel cx0 cy0 cx1 cy1
  set area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  if {$covered < $area} {
    set keepout_ok 0
    append detail " channel of bank $bank way $way open;"
  }
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach keepout [concat $blockages $macro_boxes] {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 3} {
        append detail " [$inst getName] in a keep-out;"
      }
      break
    }
  }
}

# Check each channel against the width that its pins need
set line_master [[ord::get_db] findMaster fakeram7_64x256]
set channel_pins 0
foreach mterm [$line_master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr channel_pins 2
  }
}
set tracks_per_um 0.0
foreach layer_name $channel_layers {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer_name] getPitch])}]
}
set channel_min [expr {$channel_pins / ($tracks_per_um * $channel_track_use)}]
set widths {}
foreach entry $channels {
  set channel_width [expr {([lindex $entry 2 2] - [lindex $entry 2 0]) / double($dbu)}]
  lappend widths [format %.2f $channel_width]
  if {$channel_width < $channel_min - 0.06} {
    set keepout_ok 0
    append detail " channel of bank [lindex $entry 0] way [lindex $entry 1] only $channel_width um;"
  }
}
set widths [lsort -unique $widths]
result keepouts [expr {$keepout_ok && $intruders == 0}] \
  [format "channels of %s um (at least %.2f for %d pins) under hard blockages, %d cells in keep-outs;%s" \
    [join $widths /] $channel_min $channel_pins $intruders $detail]

# Check utilization of the area that macros and halos leave
set keepout_area [union_area [concat $blockages $macro_boxes]]
set free_area [expr {double($die_width) * $die_height - $keepout_area}]
set cell_area 0.0
set unplaced 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
set used [expr {$cell_area / $free_area}]
set ceiling [expr {$utilization + 0.10}]
result utilization [expr {$used <= $ceiling && $unplaced == 0}] \
  [format "%.1f%% of %.0f um2 outside macros and halos (planned %.0f%%, at most %.0f%% with repair), %d cells unplaced" \
    [expr {100 * $used}] [expr {$free_area / $dbu / $dbu}] [expr {100 * $utilization}] [expr {100 * $ceiling}] $unplaced]

# Check pin sides, layers and the load lanes' order
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set sides {}
  if {[$box xMin] <= $die_x0} { lappend sides west }
  if {[$box xMax] >= $die_x1} { lappend sides east }
  if {[$box yMax] >= $die_y1} { lappend sides north }
  if {[$box yMin] <= $die_y0} { lappend sides south }
  return $sides
}
set side_rules {
  st_* west ld_* west abort_* west
  sn_* east cm_* east dr_* east
  ring_* north
  clk south rst_n south scan_* south
}
set pins_ok 1
set detail ""
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expect ""
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set expect $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    set pins_ok 0
    append detail " $name unplaced;"
    continue
  }
  set sides [pin_side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$expect in {west east}} {
    set layers $west_east_pin_layers
  } else {
    set layers $north_south_pin_layers
  }
  if {$expect eq "" || $sides ne $expect || $layer ni $layers} {
    set pins_ok 0
    if {[incr misplaced] <= 5} {
      append detail " $name on '$sides' $layer, expected $expect;"
    }
  }
  incr checked
}
result pin_sides $pins_ok "$checked pins on their interface's edge and layers;$detail"

set lane_ok 1
set previous -1
for {set lane 0} {$lane < 64} {incr lane} {
  set names {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend names "ld_data\[$bit\]"
  }
  lappend names "ld_hit\[$lane\]"
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= $previous} {
      set lane_ok 0
    }
    set previous $y
  }
}
result load_lanes $lane_ok "ld_data and ld_hit from south to north in lane order"

# Trace each scan chain back from its output to its input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} { break }
    }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    incr plain_flops
  }
}
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops or latches left"

set chain_ok 1
set domain_ok 1
set detail ""
set stitched 0
set chain_count 0
set port_count [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_out\[*}]]
for {set chain 0} {$chain < $port_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last_flop ""
  set reached_input 0
  for {set step 0} {$step < 200000} {incr step} {
    set input_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set input_port [$bterm getName] }
    }
    if {$input_port ne ""} {
      set reached_input [expr {$input_port eq "scan_in\[$chain\]"}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      if {$last_flop eq ""} { set last_flop [$inst getName] }
      if {[info exists visited([$inst getName])]} { break }
      set visited([$inst getName]) 1
      incr length
      lappend clocks [clock_source [$inst findITerm CLK]]
      set net [$si getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} { break }
      set net [$input getNet]
    }
    if {$net eq "NULL"} { break }
  }
  if {!$reached_input || $length == 0} {
    set chain_ok 0
    append detail " chain $chain broken after $length flops;"
    continue
  }
  incr chain_count
  incr stitched $length
  set clocks [lsort -unique $clocks]
  set expect [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  if {$clocks ne $expect} {
    set domain_ok 0
    append detail " chain $chain clocked by $clocks;"
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last_flop]} {
      set chain_ok 0
      append detail " chain $chain ends on $last_flop;"
    }
  }
}
result scan_chains [expr {$chain_ok && $chain_count == $scan_chains_core + 1 && $stitched == $scan_flops}] \
  "$chain_count chains hold $stitched of $scan_flops scan flops, none ends on a synchronizer's first stage;$detail"
result scan_domains $domain_ok "chains 0 to [expr {$scan_chains_core - 1}] on clk, chain $scan_chain_ring on ring_clk"

# Check the layers: signals within M1 to M7, the grid's straps on M8 and M9
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
lassign $signal_layers low high
set layers_ok [expr {[lsearch $layer_names $low] >= [lsearch $layer_names M1] && [lsearch $layer_names $high] <= [lsearch $layer_names M7]}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [lsearch $layer_names [[$shape getTechLayer] getName]] > [lsearch $layer_names M7]} {
      incr high_wires
      break
    }
  }
}
set strap_layers_seen {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend strap_layers_seen [[$shape getTechLayer] getName]
      }
    }
  }
}
set strap_layers_seen [lsort -unique $strap_layers_seen]
set straps_ok [expr {"M8" in $strap_layers_seen && "M9" in $strap_layers_seen}]
result routing_layers [expr {$layers_ok && $high_wires == 0 && $straps_ok}] \
  "signals on $low to $high, $high_wires signal nets above M7, supply wires on [join $strap_layers_seen {, }]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
