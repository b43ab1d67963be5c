# Hand-off views of one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_views [list $corner]
read_db $build_dir/final.odb

# Read the parasitics ahead of the constraints, because the port budgets count from the mean clock
# arrival on the extracted wires
read_spef $build_dir/final.spef

# Read the mode's constraints as they stand, so that its case analysis on scan_en is kept
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the timing view from constraints without port drivers, because a driver's delay would be
# counted into every arc of the model and hide hold at the level above
if {[info exists ::env(HANDOFF_LIBERTY)]} {
  write_timing_model -library_name vsb_$corner $handoff_dir/vsb_$corner.lib
  puts "flow: wrote the timing view at $corner"
  exit
}

# Write the mode's constraints as the session resolved them
write_sdc $handoff_dir/vsb_$mode.sdc

# Write the abstract and the netlist once
if {$mode eq "func"} {
  write_abstract_lef $handoff_dir/vsb.lef
  write_verilog $handoff_dir/vsb.v
}
puts "flow: wrote the $mode views"
