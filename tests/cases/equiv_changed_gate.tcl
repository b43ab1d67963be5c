# Netlist with one NAND gate turned into a NOR

lassign $argv source_file target_file
set channel [open $source_file]
set text [read $channel]
close $channel

# Swap the master of the first two-input NAND, which keeps its pins A, B and Y
if {![regexp -indices {\mNAND2x1(_ASAP7_75t_\w+\s+)(\S+)} $text match suffix name]} {
  error "equiv_changed_gate: no NAND2x1 in $source_file"
}
set instance [string range $text {*}$name]
set text [string replace $text [lindex $match 0] [expr {[lindex $suffix 0] - 1}] NOR2x1]

file mkdir [file dirname $target_file]
set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "equiv_changed_gate: $instance is a NOR2x1 in $target_file"
