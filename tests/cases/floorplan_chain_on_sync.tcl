# Placed design with a chain ending on the core reset synchronizer's first stage

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]

# Find the SI pin that a net feeds, through the buffers and inverters that repair may have put on it
proc next_scan_input {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 24} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Find the pin or port on a net that leads to a scan output, and the output's name
proc toward_scan_out {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return [list $bterm [$bterm getName]]
    }
  }
  if {$depth > 24} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set found [toward_scan_out [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return ""
}

set sync ""
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset\W+stage1\W} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set sync $inst
  }
}
if {$sync eq ""} {
  error "floorplan_chain_on_sync: no scan flop u_core_reset.stage1"
}

# Follow the chain from the synchronizer to its last flop
set sync_in [[$sync findITerm SI] getNet]
set sync_out [[$sync findITerm QN] getNet]
set after [next_scan_input $sync_out]
if {$after eq ""} {
  error "floorplan_chain_on_sync: [$sync getName] already ends its chain"
}
set last $sync
for {set next $after} {$next ne ""} {set next [next_scan_input [[$last findITerm QN] getNet]]} {
  set last [$next getInst]
}
set tail [toward_scan_out [[$last findITerm QN] getNet]]
if {$tail eq ""} {
  error "floorplan_chain_on_sync: no scan output after [$last getName]"
}
lassign $tail tail_pin port

# Take the synchronizer out of its place and hang it between the last flop and the scan output
$after disconnect
$after connect $sync_in
[$sync findITerm SI] disconnect
[$sync findITerm SI] connect [[$last findITerm QN] getNet]
$tail_pin disconnect
$tail_pin connect $sync_out
puts "floorplan_chain_on_sync: [$sync getName] now ends the chain of $port, after [$last getName]"
write_db $::env(CHECK_DB)
