# Floorplan of the block

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design vsb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the standard cells, counting each flop at its scan twin's area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "flow: standard cell area %.0f um2 with scan" $cell_area]

# Take macro sizes from their views
foreach {role master_name} {line fakeram7_64x256 tag fakeram7_64x28 valid fakeregfile_64x64} {
  set master [$db findMaster $master_name]
  set macro_width($role) [expr {[$master getWidth] / double($dbu)}]
  set macro_height($role) [expr {[$master getHeight] / double($dbu)}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]

# Size the channels from the pins of a line pair and the vertical tracks between them
set line_master [$db findMaster fakeram7_64x256]
set channel_pins 0
foreach mterm [$line_master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr channel_pins 2
  }
}
set tracks_per_um 0.0
foreach layer_name $channel_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
}
set channel_width_min [expr {ceil($channel_pins / ($tracks_per_um * $channel_track_use) / $site_width) * $site_width}]
puts [format "flow: %d pins per channel, %.1f tracks per um, channels at least %.2f um" $channel_pins $tracks_per_um $channel_width_min]

# Share the fixed outline's width between the line macros, the end margins, the spine and four channels.
# Keep the channel a whole number of nanometres, so every macro edge lands on the manufacturing grid.
set width $outline_width
set height $outline_height
set channel [expr {floor(($width - 8 * $macro_width(line) - 2 * $end_margin - $spine_width) / 4.0 * $dbu) / $dbu}]

# Check the tracks beside the byte-valid macro, which stands in the channel's outer end, and at the mouth
set valid_pins 0
foreach mterm [[$db findMaster fakeregfile_64x64] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr valid_pins
  }
}
# The line macros stand flush with the die's edge, so the byte-valid macro lies beside the top of each
# line macro's pin edge in the macro's own coordinates; count the pins that the LEF puts there
set beside_line_pins 0
set beside_from [expr {($macro_height(line) - $macro_height(valid)) * $dbu}]
foreach mterm [$line_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$mterm getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 >= $beside_from} {
    incr beside_line_pins 2
  }
}
set beside_need [expr {$beside_line_pins + $valid_pins}]
set beside_tracks [expr {($channel - $macro_width(valid)) * $tracks_per_um}]
set mouth_need [expr {$channel_pins + $valid_pins}]
set mouth_tracks [expr {$channel * $tracks_per_um}]
puts [format "flow: %d nets beside the byte-valid macro take %.0f%% of the tracks, %d at the mouth %.0f%%, against a planned %.0f%%" \
  $beside_need [expr {100 * $beside_need / $beside_tracks}] $mouth_need [expr {100 * $mouth_need / $mouth_tracks}] \
  [expr {100 * $channel_track_use}]]
# Stop where the nets outnumber the tracks; name a share over the planned one, which sized the channels
# for the line pins alone
if {$beside_need > $beside_tracks || $mouth_need > $mouth_tracks} {
  error "flow: the channels have fewer tracks than nets beside the byte-valid macro or at the mouth"
}
foreach {place need tracks} [list "beside the byte-valid macro" $beside_need $beside_tracks "at the mouth" $mouth_need $mouth_tracks] {
  if {$need > $channel_track_use * $tracks} {
    puts [format "flow: note: the nets %s take %.2f%% of the tracks, over the planned %.0f%%" $place \
      [expr {100.0 * $need / $tracks}] [expr {100 * $channel_track_use}]]
  }
}
puts [format "flow: outline %.3f x %.3f um, channels %.2f um" $width $height $channel]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $flow_dir/tracks.tcl
set_layers

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Cut rows under the keep-outs, then add taps
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout([$box xMin],[$box yMin]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach name [array names keepout] {
    lassign $keepout($name) x0 y0 x1 y1
    if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend cut $piece
        continue
      }
      if {$x0 > $a} {
        lappend cut [list $a $x0]
      }
      if {$x1 < $b} {
        lappend cut [list $x1 $b]
      }
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$row_box xMin] [$row_box xMax]]} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin_y [$row_box yMin]
  set step [$row_site getWidth]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set first [expr {int(ceil(double($a) / $step)) * $step}]
    set sites [expr {($b - $first) / $step}]
    if {$sites < 20} {
      continue
    }
    odb::dbRow_create $block ${row_name}_$index $row_site $first $origin_y $orient HORIZONTAL $sites $step
    incr index
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

save_stage floorplan
