# Macro placement

# Move a macro's lower edge up or down until its M4 signal pins sit on the M4 tracks
proc snap_to_pin_track {inst orient y direction} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set pattern [$grid getGridPatternY 0]
  lassign $pattern origin count pitch
  set master [$inst getMaster]
  set pin_y 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set y_dbu [expr {round($y * $dbu)}]
  set error [expr {($y_dbu + $pin_y - $origin) % $pitch}]
  if {$direction eq "up" && $error > 0} {
    set error [expr {$error - $pitch}]
  }
  return [expr {($y_dbu - $error) / double($dbu)}]
}

# Place one macro and keep it fixed
proc put_macro {inst x y orient direction} {
  global dbu
  set x [expr {round($x * $dbu) / double($dbu)}]
  set y [snap_to_pin_track $inst $orient $y $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $y
}

# Block a rectangle for cells
proc keep_out {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Find the macros of each bank-way
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [macro_role [$inst getName]]
  if {$role eq ""} {
    error "flow: macro [$inst getName] has no bank, way and part in its name"
  }
  set macro_inst([join $role ,]) $inst
}
if {[array size macro_inst] != 32} {
  error "flow: found [array size macro_inst] macros, expected 32"
}

# Lay out the two rows: way 0 north with read data facing south, way 1 south facing north
set bank_width [expr {2 * $macro_width(line) + $channel}]
set row_y(0) [snap_to_pin_track $macro_inst(0,0,line_lo) MY [expr {$height - $macro_height(line)}] down]
set row_y(1) [snap_to_pin_track $macro_inst(0,1,line_lo) R180 0.0 up]

# Keep cells out of both rows and their halos, the spine between banks 1 and 2 included.
# The spine only carries the north and south pins, and rails in it would put grid vias on every M6 track over the rows.
set spine_x0 [expr {$end_margin + 2 * $bank_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set row_x0 [expr {max(0.0, $end_margin - $macro_halo)}]
set row_x1 [expr {min($width, $width - $end_margin + $macro_halo)}]
keep_out $row_x0 [expr {$row_y(0) - $macro_halo}] $row_x1 $height
keep_out $row_x0 0 $row_x1 [expr {$row_y(1) + $macro_height(line) + $macro_halo}]

# Orientations by way: line pair west and east, then the tag macro west or east of the mouth
set layout(0) {MY R0 tag west R0 down}
set layout(1) {R180 MX tag east R180 up}

# Stand each tag macro a little off its line macro, so that its corner pin can be reached and its M8 straps
# keep the kit's 1 um from the line macro's outer strap
set tag_gap 0.9

foreach way {0 1} {
  lassign $layout($way) west_orient east_orient tag_part tag_side tag_orient direction
  for {set bank 0} {$bank < 4} {incr bank} {
    set x0 [expr {$end_margin + $bank * $bank_width + ($bank >= 2 ? $spine_width : 0)}]
    set channel_x0 [expr {$x0 + $macro_width(line)}]
    set channel_x1 [expr {$channel_x0 + $channel}]

    # Face both line macros' pin edges into the channel
    put_macro $macro_inst($bank,$way,line_lo) $x0 $row_y($way) $west_orient $direction
    put_macro $macro_inst($bank,$way,line_hi) $channel_x1 $row_y($way) $east_orient $direction

    # Stand the byte-valid macro upright in the channel at the die's edge, pins west, with the wider gap on its pin side.
    # Standing beside the mouths, the eight of them reached 28 um into the band, and lying flat their pins shared one M4 track.
    set valid_x [expr {$channel_x0 + round($valid_pin_side * ($channel - $macro_width(valid)) / $site_width) * $site_width}]

    # Stand the tag macro beside the channel mouth, pins turned away from it
    if {$tag_side eq "west"} {
      set x [expr {$channel_x0 - $macro_width(tag)}]
      set halo_x0 [expr {$x - $macro_halo}]
      set halo_x1 $channel_x0
    } else {
      set x $channel_x1
      set halo_x0 $channel_x1
      set halo_x1 [expr {$x + $macro_width(tag) + $macro_halo}]
    }
    if {$way == 0} {
      set edge [expr {$row_y(0) - $macro_halo}]
      set y [put_macro $macro_inst($bank,$way,tag) $x [expr {$row_y(0) - $tag_gap - $macro_height(tag)}] $tag_orient $direction]
      keep_out $halo_x0 [expr {$y - $macro_halo}] $halo_x1 $edge
      put_macro $macro_inst($bank,$way,valid) $valid_x [expr {$height - $macro_height(valid)}] R0 down
      keep_out $channel_x0 [expr {$edge - $mouth_depth}] $channel_x1 $edge
    } else {
      set edge [expr {$row_y(1) + $macro_height(line) + $macro_halo}]
      set y [put_macro $macro_inst($bank,$way,tag) $x [expr {$row_y(1) + $macro_height(line) + $tag_gap}] $tag_orient $direction]
      keep_out $halo_x0 $edge $halo_x1 [expr {$y + $macro_height(tag) + $macro_halo}]
      put_macro $macro_inst($bank,$way,valid) $valid_x 0.0 MX up
      keep_out $channel_x0 $edge $channel_x1 [expr {$edge + $mouth_depth}]
    }
  }
}
puts "flow: placed [array size macro_inst] macros"
