# Scan flip-flops in place of plain ones

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "flow: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]

  # Note the flop's nets, then rebuild it under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "flow: swapped $swapped flops for scan flops"
