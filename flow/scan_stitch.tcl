# Scan chains stitched by location

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Sort the scan flops of each clock domain
set scan_enable_net [$block findNet scan_en]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk ring_clk}} {
    error "flow: scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  lappend domain($source) [list $inst $x $y]
}

# Order a strip of flops up its west half and down its east half, so both chain ends lie south
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Cut the core domain into strips of equal count from west to east
set chains {}
set core_flops [lsort -integer -index 1 $domain(clk)]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [list $chain clk [strip_order [lrange $core_flops $first $last]]]
}
lappend chains [list $scan_chain_ring ring_clk [strip_order $domain(ring_clk)]]

# Wire each chain from scan_in through SI and QN to scan_out
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report "chain domain length inverted first last"
foreach entry $chains {
  lassign $entry chain clock flops

  # Never end a chain on the first stage of a synchronizer
  set last_index [expr {[llength $flops] - 1}]
  while {[first_stage [[lindex $flops $last_index 0] getName]]} {
    incr last_index -1
  }
  if {$last_index < [llength $flops] - 1} {
    set moved [lrange $flops [expr {$last_index + 1}] end]
    set flops [concat [lrange $flops 0 [expr {$last_index - 1}]] $moved [list [lindex $flops $last_index]]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move the scan output's port buffer from its tie onto the chain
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
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  puts $report [format "%d %s %d %d %s %s" $chain $clock [llength $flops] [expr {[llength $flops] % 2}] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report

# Remove ties that now drive nothing
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "flow: stitched [llength $chains] scan chains"
