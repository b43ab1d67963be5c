# Static IR drop of the grid

source [file join [file dirname [info script]] common.tcl]

read_views $typical_corner
read_db $::env(IR_DB)
read_constraints
set block [ord::get_db_block]
estimate_parasitics -placement

# Give the straps above M7 a resistance, which the platform's values leave out
foreach layer [lrange $strap_layers 0 end] {
  set_layer_rc -layer $layer -resistance $top_strap_resistance
}

# Take each macro at its full-load power
set macros 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] * 1e-3}]
    incr macros
  }
}
puts "flow: $macros macros at their full-load power"
report_power

# Feed each net over the top straps, as the block's pins are
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  check_power_grid -net $net
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build_dir/ir_$net.csv
}
