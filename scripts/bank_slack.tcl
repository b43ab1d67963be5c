# Routed slack from each bank to the load port

source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [env_or SLACK_NETLIST build/flow/final.v]
set sdc [env_or SLACK_SDC constraints/vsb_func.sdc]
set paths_file [env_or SLACK_PATHS ""]

# Check setup at the slow corner or hold at the fast one, one corner a session.
# A session with both corners loaded mixes their clock latencies and can hide hold misses.
set corner [env_or SLACK_CORNER $slow_corner]
set delay [expr {$corner eq $fast_corner ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

# Only a development run may go without parasitics
set estimate [expr {[env_or SLACK_ESTIMATE 0] eq "1"}]
set spef [env_or SLACK_SPEF [expr {$estimate ? "" : "build/flow/final.spef"}]]
set banks 4
set failures {}

proc ps {value} {
  return [format %.1f $value]
}

# Read one corner's views, as the flow picks them
proc read_libraries {corner} {
  global platform_dir macro_masters
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        error "no $group $flavour $corner Liberty in $platform_dir/lib/NLDM"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Find the worst path end of a query for the corner's check, or nothing
proc worst_end {args} {
  global delay
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Print one figure and keep its full path
proc figure {label covers path_end} {
  global failures paths_file delay check corner
  if {$path_end eq ""} {
    puts [format "  %-28s none       %s" $label $covers]
    lappend failures "$label: no constrained $check path at $corner"
    return
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts [format "  %-28s %8s ps  %s" $label [ps $slack] $covers]
  puts [format "  %-28s             worst from %s to %s" "" $start $end]
  if {$slack < 0} {
    lappend failures "$label: [ps $slack] ps $check at $corner"
  }
  if {$paths_file ne ""} {
    sta::redirect_file_append_begin $paths_file
    puts "# $label, $check at $corner: $covers"
    report_checks -path_delay $delay -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}

proc measure {} {
  global netlist spef sdc estimate banks paths_file corner check slow_corner fast_corner

  # Check the inputs
  if {$corner ni [list $slow_corner $fast_corner]} {
    error "corner $corner is neither $slow_corner for setup nor $fast_corner for hold"
  }
  foreach {kind path} [list netlist $netlist constraints $sdc] {
    if {![file isfile $path]} {
      error "$kind $path not found"
    }
  }
  set routed [expr {$spef ne ""}]
  if {$routed && ![file isfile $spef]} {
    error "parasitics $spef not found; routed slack needs the extracted SPEF"
  }
  if {!$routed} {
    puts "bank_slack: ************************************************************"
    puts "bank_slack: NO PARASITICS, ESTIMATE: no SPEF given, wires count as zero"
    puts "bank_slack: and clocks are ideal; these figures are not routed slack"
    puts "bank_slack: ************************************************************"
  }
  if {$paths_file ne ""} {
    file mkdir [file dirname $paths_file]
    close [open $paths_file w]
  }

  # Read the design
  puts "bank_slack: reading the $corner libraries for $check"
  read_libraries $corner
  puts "bank_slack: reading $netlist"
  read_verilog $netlist
  link_design vsb

  # Read the parasitics ahead of the constraints, because the output budgets count from the mean
  # clock arrival, which must be taken on the extracted wires
  if {$routed} {
    puts "bank_slack: reading $spef"
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "no annotation count from report_parasitic_annotation"
    }
    puts "bank_slack: $unannotated drivers without parasitics"

    # A SPEF of another netlist leaves most drivers bare, which would time as zero wire
    if {$unannotated > 0.01 * [llength [get_nets -hierarchical *]]} {
      error "more than 1% of the drivers have no parasitics in $spef"
    }
  }

  # Propagate the routed clock tree, which the budgets in the constraints also ask for
  if {$routed} {
    set ::clock_tree_built 1
  }
  puts "bank_slack: reading $sdc"
  read_sdc $sdc
  if {$routed} {
    set_propagated_clock [all_clocks]
  }

  # Gather the endpoints of the load path
  set return_d [get_pins -quiet {u_load.e4_ret_data*/D u_load.e4_ret_valid*/D}]
  set return_ck [get_pins -quiet {u_load.e4_ret_data*/CLK u_load.e4_ret_valid*/CLK}]
  set output_d [get_pins -quiet {u_load.ld_data*/D u_load.ld_hit*/D}]
  set ports [get_ports -quiet {ld_data* ld_hit*}]
  foreach {kind objects count} [list "e4_ret_data/e4_ret_valid D pins" $return_d 576 \
      "e4_ret_data/e4_ret_valid clock pins" $return_ck 576 "ld_data/ld_hit register D pins" $output_d 576 \
      "ld_data/ld_hit ports" $ports 576] {
    if {[llength $objects] != $count} {
      error "found [llength $objects] $kind in u_load, expected $count"
    }
  }

  # Check that only the banks feed the return registers
  puts "bank_slack: tracing the fan-in of the return registers"
  set sources [get_fanin -to $return_d -flat -only_cells -startpoints_only]
  set strangers {}
  foreach cell $sources {
    if {![regexp {^u_bank[0-3]\.} [get_full_name $cell]]} {
      lappend strangers [get_full_name $cell]
    }
  }
  if {[llength $strangers]} {
    error "return registers fed from outside the banks: [lrange $strangers 0 4]"
  }
  puts "bank_slack: [llength $sources] start cells, all in u_bank0..u_bank[expr {$banks - 1}], so every path into the return registers crosses the return bus"

  # Time each bank onto the return bus
  puts "bank_slack: $check slack at $corner, [expr {$routed ? "parasitics of [file tail $spef], propagated clocks" : {no parasitics, ideal clocks}}]"
  for {set bank 0} {$bank < $banks} {incr bank} {
    set cells [get_cells -quiet u_bank$bank.*]
    if {![llength $cells]} {
      error "no cells named u_bank$bank.*"
    }
    figure "u_bank$bank -> e4_ret" \
      "from u_bank$bank registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid" \
      [worst_end -from $cells -to $return_d]
    set lines [get_cells -quiet "u_bank$bank.*u_line_*u_macro"]
    if {[llength $lines] != 4} {
      error "found [llength $lines] line macros in u_bank$bank, expected 4"
    }
    figure "u_bank$bank line macros" "the same, from the four line macros' read data only" \
      [worst_end -from $lines -to $return_d]
  }

  # Time the load unit's stages that all banks share
  figure "e4_ret -> ld_data/ld_hit" \
    "from the e4_ret registers through the byte merge into u_load's ld_data/ld_hit output registers, shared by all banks" \
    [worst_end -from $return_ck -to $output_d]
  figure "ld_data/ld_hit ports" \
    "every path ending at the ld_data/ld_hit outputs, against their output budget in the constraints; shared by all banks" \
    [worst_end -to $ports]

  # Look for a bank path that reaches the ports in one cycle
  set direct [worst_end -from [get_cells u_bank*] -to $ports]
  if {$direct eq ""} {
    puts "bank_slack: no path runs from a bank to the ld ports within one cycle, so the two shared figures cover the rest of each bank's way out"
  } else {
    figure "u_bank* -> ld ports" "paths from the banks straight to the ld ports, which the load unit should register" $direct
  }
}

if {[catch measure message]} {
  puts "bank_slack: FAIL, cannot measure: $message"
  exit 1
}
if {$paths_file ne ""} {
  puts "bank_slack: worst paths written to $paths_file"
}
if {[llength $failures]} {
  puts "bank_slack: FAIL, [join $failures {; }]"
  exit 1
}
if {$estimate} {
  puts "bank_slack: PASS for $check at $corner as a development run only; the make target reads the routed netlist and SPEF"
  exit 0
}
puts "bank_slack: PASS, no negative $check slack at $corner from the banks to the load port"
exit 0
