# Placement regions: each bank's logic in the north and south stripes of its own column

# Find the band between the rows and each bank's column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_box([join [macro_role [$inst getName]] ,]) [$inst getBBox]
  }
}
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
for {set bank 0} {$bank < 4} {incr bank} {
  set band_y0 [expr {max($band_y0, [$macro_box($bank,1,line_lo) yMax])}]
  set band_y1 [expr {min($band_y1, [$macro_box($bank,0,line_lo) yMin])}]
}

# Leave the middle third of the band to the other units
set stripe [expr {($band_y1 - $band_y0) / 3}]
set middle_y0 [expr {$band_y0 + $stripe}]
set middle_y1 [expr {$band_y1 - $stripe}]

# Collect each bank's cells by their names, which synthesis keeps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp {^u_bank(\d)\.} [$inst getName] -> bank]} {
    lappend members($bank) $inst
    set area($bank) [expr {[info exists area($bank)] ? $area($bank) : 0}]
    set area($bank) [expr {$area($bank) + [$master getWidth] * [$master getHeight]}]
  }
}

# Make a region of the two stripes of each column. The placer closes a region to every cell
# outside it, so the middle stripe and the ends stay open for the rest of the block.
for {set bank 0} {$bank < 4} {incr bank} {
  set x0 [$macro_box($bank,0,line_lo) xMin]
  set x1 [$macro_box($bank,0,line_hi) xMax]
  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $middle_y1 $x1 $band_y1
  odb::dbBox_create $region $x0 $band_y0 $x1 $middle_y0
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst $members($bank) {
    $group addInst $inst
  }
  puts [format "flow: region bank%d holds %d cells of %.0f um2 in x %.1f to %.1f um, apart from y %.1f to %.1f um" \
    $bank [llength $members($bank)] [expr {$area($bank) / double($dbu * $dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$middle_y0 / double($dbu)}] [expr {$middle_y1 / double($dbu)}]]
}
