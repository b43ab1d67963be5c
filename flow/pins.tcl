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

# Order the load lanes from south to north, each lane's data byte before its hit bit
set load {}
for {set lane 0} {$lane < 64} {incr lane} {
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend load "ld_data\[$bit\]"
  }
  lappend load "ld_hit\[$lane\]"
}
foreach pattern {ld_addr* ld_mask* ld_epoch* ld_valid} {
  lappend load {*}[ports_of $pattern]
}

# Split the store and abort pins between the fronts of the two rows
set store [concat [ports_of st_*] [ports_of abort_*]]
set half [expr {[llength $store] / 2}]
set store_south [lrange $store 0 [expr {$half - 1}]]
set store_north [lrange $store $half end]

# Put the snoop and commit pins in the band's span, and the drain's line halves in front of the rows
set middle_east [concat [ports_of sn_*] [ports_of cm_*]]
set drain_south {}
set drain_north {}
foreach name [ports_of dr_*] {
  if {[regexp {^dr_data\[(\d+)\]$} $name -> bit] && $bit >= 256} {
    lappend drain_north $name
  } elseif {[regexp {^dr_mask\[(\d+)\]$} $name -> bit] && $bit >= 32} {
    lappend drain_north $name
  } else {
    lappend drain_south $name
  }
}

# Keep the ring domain's scan chain with the ring pins on the north edge
set last_chain $scan_chain_ring
set north [concat [ports_of ring_in*] [ports_of ring_out*] ring_clk ring_rst_n "scan_in\[$last_chain\]" "scan_out\[$last_chain\]"]
set scan {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south [concat clk rst_n scan_en $scan]

# Check that every port has an edge
set placed [concat $load $store_south $store_north $middle_east $drain_south $drain_north $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "flow: port [$bterm getName] has no edge"
  }
}

# Find the band's span between the rows' halos, and the spans of the north and south pins about the spine
set band_y0 [expr {$row_y(1) + $macro_height(line) + $macro_halo}]
set band_y1 [expr {$row_y(0) - $macro_halo}]
set spine_center [expr {($spine_x0 + $spine_x1) / 2}]
proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# Keep each interface on its edge, the load lanes in order from south to north
set_io_pin_constraint -pin_names $load -region left:[span $band_y0 $band_y1] -group -order
set_io_pin_constraint -pin_names $store_south -region left:[span 0 $band_y0]
set_io_pin_constraint -pin_names $store_north -region left:[span $band_y1 $height]
set_io_pin_constraint -pin_names $middle_east -region right:[span $band_y0 $band_y1]
set_io_pin_constraint -pin_names $drain_south -region right:[span 0 $band_y0]
set_io_pin_constraint -pin_names $drain_north -region right:[span $band_y1 $height]
set_io_pin_constraint -pin_names $north -region top:[span [expr {$spine_center - $north_pin_span / 2}] [expr {$spine_center + $north_pin_span / 2}]]
set_io_pin_constraint -pin_names $south -region bottom:[span [expr {$spine_center - $south_pin_span / 2}] [expr {$spine_center + $south_pin_span / 2}]]
set_io_pin_constraint -pin_names $scan -group -order

# Leave a free track beside every pin
place_pins -hor_layers $west_east_pin_layers -ver_layers $north_south_pin_layers -min_distance 2 -min_distance_in_tracks
puts "flow: placed [llength $placed] pins"
