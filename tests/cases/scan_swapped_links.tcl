# Netlist with two scan links of one chain swapped

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    error "scan_swapped_links: $name is not set"
  }
}
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Find the scan flop that a net reaches, through the buffers and inverter pairs that repair put on the chain
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          return [$iterm getInst]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Follow chain 5 from its scan input
set chain_flops {}
set net [[$block findBTerm "scan_in\[5\]"] getNet]
while {[llength $chain_flops] < 400} {
  set next [next_flop $net]
  if {$next eq ""} {
    break
  }
  lappend chain_flops $next
  set net [[$next findITerm QN] getNet]
}
if {[llength $chain_flops] < 400} {
  error "scan_swapped_links: chain 5 ends after [llength $chain_flops] flops"
}

# Swap the scan inputs of its 100th and 300th flops
set first [[lindex $chain_flops 99] findITerm SI]
set second [[lindex $chain_flops 299] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_swapped_links: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
