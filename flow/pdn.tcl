# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M9 over the whole block
define_pdn_grid -name core -pins [lindex $strap_layers end] -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Keep the rails' stacks to single cuts, so their pads on M4 and M6 take as few tracks as the rails allow
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# Reach each macro's M4 supply stripes by stacks of 4 x 4 cuts near its back edge.
# Stacks spread over the small macros took the tracks at the channel mouths, where the route is tightest.
proc macro_grid {master_name orients back_edge} {
  global macro_strap_layer macro_strap_width macro_strap_pitch macro_straps macro_strap_inset macro_top_strap_pitch dbu
  set master [[ord::get_db] findMaster $master_name]

  # Take as many straps as the macro's width holds, up to its set count
  set room [expr {[$master getWidth] / double($dbu) - 2 * $macro_strap_inset - $macro_strap_pitch / 2 - $macro_strap_width}]
  set straps [expr {min([dict get $macro_straps $master_name], int(floor($room / $macro_strap_pitch)) + 1)}]
  set span [expr {($straps - 1) * $macro_strap_pitch + $macro_strap_pitch / 2 + $macro_strap_width}]
  if {$back_edge eq "left"} {
    set offset $macro_strap_inset
  } else {
    set offset [expr {[$master getWidth] / double($dbu) - $macro_strap_inset - $span}]
  }
  set name ${master_name}_[join $orients _]
  define_pdn_grid -macro -name $name -orient $orients -cells $master_name -grid_over_boundary
  add_pdn_stripe -grid $name -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $offset -number_of_straps $straps -snap_to_grid
  set height [expr {[$master getHeight] / double($dbu)}]
  set pitch [expr {min($macro_top_strap_pitch, $height / 2)}]
  set width [expr {$pitch / 4}]
  add_pdn_stripe -grid $name -layer M8 -width $width -pitch $pitch -offset [expr {$pitch / 4 - $width / 2}]
  add_pdn_connect -grid $name -layers [list M4 $macro_strap_layer]
  add_pdn_connect -grid $name -layers [list $macro_strap_layer M8] -max_rows 4 -max_columns 4 -cut_pitch {0.1 0.1}

  # Space the M8 to M9 cuts 114 nm apart, because the default pitch breaks the kit's via spacing in the GDS
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
foreach master_name {fakeram7_64x256 fakeram7_64x28} {
  macro_grid $master_name {R0 MX} right
  macro_grid $master_name {MY R180} left
}

# The byte-valid macros stand only in R0 and MX
macro_grid fakeregfile_64x64 {R0 MX} right

pdngen
