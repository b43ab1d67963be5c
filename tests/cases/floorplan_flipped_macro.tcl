# Placed design with one line macro turned

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_bank2\W+u_way0\W+u_line_hi\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "floorplan_flipped_macro: turned [$inst getName] to MY"
  }
}
write_db $::env(CHECK_DB)
