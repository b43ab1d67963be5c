# Shared set-up of every layout stage

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(FLOW_BUILD)

# Read the technology and cell views
proc read_views {{corner ""}} {
  global platform_dir slow_corner macro_masters
  if {$corner eq ""} {
    set corner $slow_corner
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the constraints and wire values
proc read_constraints {} {
  global platform_dir dont_use_cells signal_layers clock_layers
  read_sdc $::env(FLOW_SDC)

  # Free the scan enable that the functional constraints hold low, so that the chains' paths are timed and get hold repair
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Limit the layers for signals and clocks, once tracks exist
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "flow: saved $name"
}

# Name the scan twin of a flip-flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

# Split a macro instance name into bank, way and part
proc macro_role {name} {
  if {[regexp {u_bank(\d)\W+u_way(\d)\W+u_(line_lo|line_hi|tag|valid)\W} $name -> bank way part]} {
    return [list $bank $way $part]
  }
  return {}
}
