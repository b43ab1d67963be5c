# Shared set-up of every layout stage

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(FLOW_BUILD)

# Read the technology and cell views, at one corner or at several that the session times together
proc read_views {{corners ""}} {
  global platform_dir slow_corner macro_masters
  if {$corners eq ""} {
    set corners [list $slow_corner]
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach flavour {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    foreach file $files {
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Read the constraints and wire values; behind the clock tree the clocks are propagated
proc read_constraints {} {
  global platform_dir dont_use_cells clock_wire_layer
  read_sdc $::env(FLOW_SDC)

  # Free the scan enable that the functional constraints hold low, so that the chains' paths are timed and get hold repair
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl

  # Estimate clock wires on the layer that the tree is routed on, because the platform's value is for M2
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
}

# Limit the layers for signals and clocks, once tracks exist
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Take a share of each layer's tracks away from the global router, to leave room for detailed routing
proc set_route_adjustments {} {
  global route_adjustments
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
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

# Tell the first stage of a synchronizer by its name
proc first_stage {name} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
