# Placed design with one tag macro moved against its line macro

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_bank1\W+u_way0\W+u_line_lo\W} [$inst getName]]} {
    set line_box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {u_bank1\W+u_way0\W+u_tag\W} [$inst getName]]} {
    set height [[$inst getMaster] getHeight]
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[$line_box yMin] - $height}]
    $inst setPlacementStatus FIRM
    puts "floorplan_tag_touching: moved [$inst getName] against its line macro"
  }
}
write_db $::env(CHECK_DB)
