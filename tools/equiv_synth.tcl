# Synthesis for the equivalence check

# Take -stages off the options and hand the rest to the flow's synthesis script
set stages_dir ""
set flow_options {}
foreach {name value} $argv {
  if {$name eq "-stages"} {
    set stages_dir $value
  } else {
    lappend flow_options $name $value
  }
}
if {$stages_dir eq ""} {
  error "equiv_synth.tcl: -stages is required"
}

# Write the inner stages from the same synthesize call that the flow makes, so that the
# netlist stays the flow's and the stages guide the checker
rename synthesize flow_synthesize
proc synthesize {args} {
  global stages_dir
  file mkdir $stages_dir
  flow_synthesize {*}$args -stages $stages_dir
}

set argv $flow_options
source [file join [file dirname [info script]] synth.tcl]
