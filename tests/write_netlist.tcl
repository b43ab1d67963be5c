# Netlist of a layout database

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    error "write_netlist: $name is not set"
  }
}

read_db $::env(NETLIST_DB)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
