# Clock tree with setup and hold repair

source [file join [file dirname [info script]] common.tcl]

read_views [list $slow_corner $fast_corner]
read_db $build_dir/place.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the macros' clock pins, and the registers whose paths end at the macros' other inputs
set macro_clock_pins {}
set front {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {clk rclk wclk}} {
      lappend macro_clock_pins [$inst getName]/$name
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
set macro_drivers {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend macro_drivers [$inst getName]/CLK
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set front $next
}
set macro_drivers [lsort -unique $macro_drivers]
puts "flow: [llength $macro_clock_pins] macro clock pins, [llength $macro_drivers] registers drive the macros' inputs"

# Ask for the macros' clocks ahead of the registers. The macros' hold of 55 ps is more than a
# fast flop's clock to output, and an early clock spares the hold buffers in the channels.
set_clock_latency -$macro_clock_advance [get_pins $macro_clock_pins]

clock_tree_synthesis {*}$clock_tree_options
save_stage cts_tree

# Time the ports from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Measure the macros' lead over the registers that drive them
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
set macro_arrival [mean_arrival $macro_clock_pins]
set driver_arrival [mean_arrival $macro_drivers]
puts [format "flow: clock at the macros %.1f ps, at the registers that drive them %.1f ps, lead %.1f ps" \
  $macro_arrival $driver_arrival [expr {$driver_arrival - $macro_arrival}]]

# Measure the spread of the core clock's port registers about their mean arrival, which the port
# budgets count from. Clocks, resets, the scan enable and the ring domain's ports are left out.
set front {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match ring_* $name]
      || $name in {clk scan_en rst_n scan_in[31] scan_out[31]}} {
    continue
  }
  lappend front [list [$bterm getNet] [$bterm getIoType]]
}
array unset seen
set port_registers {}
for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
  set next {}
  foreach entry $front {
    lassign $entry net direction
    if {[info exists seen($net,$direction)]} {
      continue
    }
    set seen($net,$direction) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set ahead [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$ahead || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm SE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {D SI QN}} {
          lappend port_registers [$inst getName]/CLK
        }
        continue
      }
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} {
          lappend next [list [$other getNet] $direction]
        }
      }
    }
  }
  set front $next
}
set port_registers [lsort -unique $port_registers]
set port_arrival [mean_arrival $port_registers]
set early 1e9
set late -1e9
foreach pin $port_registers {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
}
puts [format "flow: %d port registers, clock at %.1f ps on average, from %.1f to %.1f ps" \
  [llength $port_registers] $port_arrival [expr {$early - $port_arrival}] [expr {$late - $port_arrival}]]
report_clock_skew
report_clock_latency -clock clk

# Reorder the scan chains along the built tree, ahead of hold repair
source $flow_dir/scan_reorder.tcl

# Repair setup at the slow corner, then hold at both corners
eval $repair_setup_config
repair_timing -setup -setup_margin $setup_margin
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Count the new hold cells, and those that drive a macro input
set hold_cells 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr hold_cells
  }
}
set macro_hold_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![info exists before([[$other getInst] getName])]} {
        incr macro_hold_cells
      }
    }
  }
}
puts "flow: hold repair added $hold_cells cells, $macro_hold_cells of them at macro inputs"
save_stage cts

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
