# Pin placement

# Collect the ports of one interface in bit order
proc ports_of {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Order the west edge from south to north: load lanes, load request, store port, abort
set west {}
for {set lane 0} {$lane < 64} {incr lane} {
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend west "ld_data\[$bit\]"
  }
  lappend west "ld_hit\[$lane\]"
}
foreach pattern {ld_addr* ld_mask* ld_epoch* ld_valid st_* abort_*} {
  lappend west {*}[ports_of $pattern]
}

set east {}
foreach pattern {sn_* cm_* dr_*} {
  lappend east {*}[ports_of $pattern]
}

set north [concat [ports_of ring_in*] [ports_of ring_out*] ring_clk ring_rst_n]

set scan {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south [concat clk rst_n scan_en $scan]

# Check that every port has an edge
set placed [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "flow: port [$bterm getName] has no edge"
  }
}

# Keep each interface on its edge, the west one in lane order from south to north
set_io_pin_constraint -pin_names $west -region left:* -group -order
set_io_pin_constraint -pin_names $east -region right:*
set spine [format "%.3f-%.3f" [expr {$spine_x0 + $macro_halo}] [expr {$spine_x1 - $macro_halo}]]
set_io_pin_constraint -pin_names $north -region top:$spine
set_io_pin_constraint -pin_names $south -region bottom:$spine
set_io_pin_constraint -pin_names $scan -group -order

place_pins -hor_layers $west_east_pin_layers -ver_layers $north_south_pin_layers -min_distance 1 -min_distance_in_tracks
puts "flow: placed [llength $placed] pins"
