# Scan chains reordered by clock arrival

# Each chain keeps its flops, so it stays within its strip and clock domain. Along the chain
# the clock arrival falls in steps of a few picoseconds, so that no shift path captures on a
# clock later than its launch: the skew that the tree leaves between neighbours would
# otherwise want a hold cell on most SI pins. The strips are narrow, so the longer order
# costs vertical tracks, which the band has to spare.
set arrival_step 2.0

# Find the SI pin that a net feeds, through the buffers and inverter pairs that repair may
# have put on it; the count of inverters on the way comes back with it
proc next_scan_input {net {depth 0} {inverters 0}} {
  if {$depth > 24} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match *BUF* $master] || [string match *INV* $master])} {
      continue
    }
    set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
      [expr {$inverters + [string match *INV* $master]}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Read a chain as placement stitched it, from scan_in through SI and QN
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {1} {
    set found [next_scan_input $net]
    if {$found eq ""} {
      break
    }
    lassign $found si inverters
    if {$inverters % 2} {
      error "flow: an odd count of inverters feeds [[$si getInst] getName]/SI"
    }
    if {$head eq ""} {
      set head [$si getNet]
    }
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return [list $head $flops]
}

set reorder_report [open $build_dir/scan_chains_cts.txt w]
puts $reorder_report "chain domain length inverted first last"
set total_up 0
set chained 0
for {set chain 0} {$chain <= $scan_chain_ring} {incr chain} {
  lassign [chain_flops $chain] head flops
  if {![llength $flops]} {
    error "flow: scan chain $chain has no flops"
  }

  # Rank by arrival bin, latest first, and keep the placed order within a bin
  set ranked {}
  set position 0
  foreach inst $flops {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "flow: no clock arrival at [$inst getName]/CLK"
    }
    lappend ranked [list $inst [expr {int(floor($arrival / $arrival_step))}] $position $arrival]
    incr position
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ranked]]

  # Keep the first stage of a synchronizer off the chain's end
  set last_index [expr {[llength $ranked] - 1}]
  while {$last_index > 0 && [first_stage [[lindex $ranked $last_index 0] getName]]} {
    incr last_index -1
  }
  if {$last_index < [llength $ranked] - 1} {
    set ranked [concat [lrange $ranked 0 [expr {$last_index - 1}]] [lrange $ranked [expr {$last_index + 1}] end] \
      [list [lindex $ranked $last_index]]]
  }

  # Rewire the chain in the new order
  set previous $head
  set up 0
  set last_arrival 1e9
  foreach entry $ranked {
    lassign $entry inst bin position arrival
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$arrival > $last_arrival} {
      incr up
    }
    set last_arrival $arrival
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "flow: scan_out\[$chain\] has no driver"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  incr total_up $up
  incr chained [llength $ranked]
  set clock [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  puts $reorder_report [format "%d %s %d %d %s %s" $chain $clock [llength $ranked] [expr {[llength $ranked] % 2}] \
    [[lindex $ranked 0 0] getName] [[lindex $ranked end 0] getName]]
  puts [format "flow: chain %d, %d flops, clock from %.1f to %.1f ps, %d links to a later clock" $chain [llength $ranked] \
    [lindex $ranked 0 3] [lindex $ranked end 3] $up]
}
close $reorder_report

# Every scan flop must have been found on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != $chained} {
  error "flow: the chains hold $chained of $scan_flops scan flops"
}

# Remove the buffers and inverters that the new order left without loads
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match *BUF* $master] || [string match *INV* $master])} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr dropped
    }
  }
}
puts "flow: removed $dropped buffers and inverters that no longer drive a load"
puts "flow: reordered [expr {$scan_chain_ring + 1}] scan chains by clock arrival, $total_up links to a later clock"
