# Clock tree figures over all registers

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

read_views [list $corner]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1

# Time the routed wires where the stage has them, else estimate them from the placement, and read
# the constraints after the parasitics, since the port budgets count from the mean clock arrival
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted ($stage.spef)"
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Collect every register clock pin of each clock, macros and clock gates apart
set channel [open $report_file w]
puts $channel "stage $stage, corner $corner, wires $wires"
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -rise_clock $name -clock_pins -edge_triggered]
  set count 0
  set sum 0.0
  set early 1e9
  set late -1e9
  set worst_slew 0.0
  set worst_slew_pin ""
  set macro_slew 0.0
  set macro_sum 0.0
  set macro_count 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $slew eq ""} {
      puts $channel "unread pin [get_full_name $pin]"
      set failed 1
      continue
    }
    if {[string match fake* [get_property $cell ref_name]]} {
      set macro_sum [expr {$macro_sum + $arrival}]
      set macro_slew [expr {max($macro_slew, $slew)}]
      incr macro_count
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts $channel "$name: no registers found"
    set failed 1
    continue
  }

  # Count the slew classes, for the sign-off bar at the typical corner
  set over 0
  foreach pin $pins {
    if {[get_property $pin slew_max_rise] > 60.0} {
      incr over
    }
  }
  set mean [expr {$sum / $count}]
  puts $channel [format "%s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name $count $early $late $mean [expr {$late - $early}]]
  puts $channel [format "%s: largest clock slew at a register %.1f ps (%s), %d clock pins over 60 ps, macros included" \
    $name $worst_slew $worst_slew_pin $over]
  if {$macro_count} {
    puts $channel [format "%s: %d macro clock pins at %.1f ps on average, %.1f ps ahead of the registers, largest slew %.1f ps" \
      $name $macro_count [expr {$macro_sum / $macro_count}] [expr {$mean - $macro_sum / $macro_count}] $macro_slew]
  }
}
close $channel

# Show the report in the log as well
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {$failed} {
  puts "flow: clock report incomplete"
  exit 1
}
