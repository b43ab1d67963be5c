# Synthesis of the flat block

# Read the options
array set option {
  -top vsb
  -files {}
  -sdc {}
  -sdc_dir {}
  -output build/flow/synth/vsb.v
  -report_dir build/flow/synth
  -threads 8
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    error "synth.tcl: unknown option $name"
  }
  set option($name) $value
}
foreach name {-files -sdc} {
  if {$option($name) eq ""} {
    error "synth.tcl: $name is required"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $option(-threads)

# Read the standard cells at SS, all three flavours, then the macros
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    puts "synth: reading $file"
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar flops that have no scan twin, latches and scan cells
# Bar the full and half adders too: as XOR3 cells in the hashes they took 70 to 85 ps a level
set_dont_use {*FAx1* *HAxp5* *DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *SDFH* *SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register and its name
set_register_policy keep
set_keep_registers

# Keep each bank whole, so that the OR of the banks' return and drain data stays outside them
# and every cell of a bank carries the bank's name in the flat netlist
set_keep_hierarchy vsb_bank

# Read the design
set channel [open $option(-files)]
set files {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $channel
read_rtl -top $option(-top) {*}$files
link_design $option(-top)

if {$option(-sdc_dir) ne ""} {
  read_sdc -read_dir $option(-sdc_dir) $option(-sdc)
} else {
  read_sdc $option(-sdc)
}

synthesize -effort medium

# Write the netlist and reports
file mkdir [file dirname $option(-output)] $option(-report_dir)
write_netlist -flat -paths $option(-output)
report_results
report_cell_usage > $option(-report_dir)/cell_usage.rpt
report_design_area > $option(-report_dir)/area.rpt
report_checks -path_count 20 > $option(-report_dir)/timing.rpt
puts "synth: wrote $option(-output)"
