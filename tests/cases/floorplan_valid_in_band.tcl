# Placed design with one byte-valid macro back at the band edge beside its mouth

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {u_bank1\W+u_way0\W+u_line_hi\W} [$inst getName]]} {
    set line_box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {u_bank1\W+u_way0\W+u_valid\W} [$inst getName]]} {
    set height [[$inst getMaster] getHeight]
    $inst setPlacementStatus PLACED
    $inst setLocation [$line_box xMin] [expr {[$line_box yMin] - $height}]
    $inst setPlacementStatus FIRM
    puts "floorplan_valid_in_band: moved [$inst getName] to the band edge beside its mouth"
  }
}
write_db $::env(CHECK_DB)
