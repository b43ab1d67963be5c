# Hold at the macro inputs before the clock tree

source [file join [file dirname [info script]] common.tcl]

read_views $fast_corner
read_db $build_dir/place.odb
read_constraints
set_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# Collect the macros' data and control inputs
set inputs {}
set clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk rclk wclk}} {
      lappend clock_pins [$inst getName]/[$mterm getName]
    } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$inst getName]/[$mterm getName]
    }
  }
}

# Count the inputs that miss hold and the buffers that would mend them, with ideal clocks
proc count_hold {label inputs} {
  global hold_buffer_delay
  set missing 0
  set buffers 0
  set worst 1e9
  foreach pin $inputs {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr missing
      incr buffers [expr {int(ceil(-$slack / $hold_buffer_delay))}]
    }
  }
  puts [format "flow: hold at FF, %s: %d of %d macro inputs miss, worst %.1f ps, about %d buffers of %d ps" \
    $label $missing [llength $inputs] $worst $buffers $hold_buffer_delay]
}

count_hold "clocks aligned" $inputs

# Advance the macros' clocks as the tree will, and count again
set_clock_latency -$macro_clock_advance [get_pins $clock_pins]
count_hold "macro clocks $macro_clock_advance ps early" $inputs
