# Routed results of the flow against the pending list

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set failed 0

proc fail {message} {
  global failed
  puts "check_flow: FAIL $message"
  set failed 1
}

# Read the keys that the pending list holds
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

# Read the last figures of the last routed stage's log, the closing ECO
set log $build/eco.log
if {![file exists $log]} {
  fail "no routing log $log"
  exit 1
}
set channel [open $log]
set text [read $channel]
close $channel
foreach {name key pattern} {
  setup flow_setup {worst slack max (\S+)}
  hold flow_hold {worst slack min (\S+)}
  unrouted flow_unrouted {flow: (\d+) unrouted nets}
  drc flow_drc {flow: (\d+) routing violations}
} {
  set matches [regexp -all -inline -- $pattern $text]
  if {$matches eq ""} {

    # A stage that was not reached is open only where the pending list says so
    if {$key in $pending} {
      puts "check_flow: pending $name, no routed figure in $log (listed as $key)"
    } else {
      fail "$name: no figure in $log"
    }
    continue
  }
  set figure($name) [lindex $matches end]
}

# Judge each figure, unless its key stands in the pending list
foreach {name key test unit} {
  setup flow_setup {$value < 0} ps
  hold flow_hold {$value < 0} ps
  unrouted flow_unrouted {$value > 0} nets
  drc flow_drc {$value > 0} markers
} {
  if {![info exists figure($name)]} {
    continue
  }
  set value $figure($name)
  if {![string is double -strict $value]} {
    fail "$name: unreadable figure '$value'"
  } elseif $test {
    if {$key in $pending} {
      puts "check_flow: pending $name $value $unit (listed as $key)"
    } else {
      fail "$name $value $unit"
    }
  } else {
    puts "check_flow: pass $name $value $unit"
  }
}
exit $failed
