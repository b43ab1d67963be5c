# Equivalence of a netlist with the RTL

# Read the options
array set option {
  -netlist {}
  -synth_dir {}
  -work_dir build/checks/equiv
  -name {}
  -liberty {}
  -golden_x dont_care
  -threads 4
  -budget 1800
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    error "equiv.tcl: unknown option $name"
  }
  set option($name) $value
}
foreach name {-netlist -synth_dir -name -liberty} {
  if {$option($name) eq ""} {
    error "equiv.tcl: $name is required"
  }
}
foreach file [list $option(-netlist) $option(-synth_dir)/ref.v $option(-synth_dir)/ref.v.boxes $option(-synth_dir)/stages/hints.lec] {
  if {![file exists $file]} {
    puts "equiv: $file is missing"
    exit 1
  }
}

# Resolve the working folder, because the checker refuses a path through a symbolic link.
# The synthesis folder and the result folder must lie one level below it.
file mkdir $option(-work_dir)
set work_dir [exec realpath $option(-work_dir)]
set synth_dir [exec realpath $option(-synth_dir)]
if {[file dirname $synth_dir] ne $work_dir} {
  puts "equiv: $synth_dir does not lie directly below $work_dir"
  exit 1
}
set synth [file tail $synth_dir]
set name $option(-name)
set result_dir $work_dir/$name
if {$result_dir eq $synth_dir} {
  puts "equiv: the name $name is taken by the synthesis folder"
  exit 1
}
file delete -force $result_dir
file mkdir $result_dir

# Copy the netlist without the scan outputs, which the reference leaves out, and without the tap,
# filler and decap cells, which have no pins and no Liberty view
puts "equiv: copying $option(-netlist) to $result_dir/net.v"
set channel [open $option(-netlist)]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set removed [regsub {\mscan_out\s*,\s*} $header {} header]
if {!$removed} {
  set removed [regsub {,\s*scan_out\s*\)} $header {)} header]
}
set declared [regsub {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $body "\n  wire \\1scan_out;" body]
if {!$removed || !$declared} {
  puts "equiv: no scan_out port in $option(-netlist)"
  exit 1
}
set taps [regsub -all -line {^\s*TAPCELL_\w+\s+\S+\s*\(\s*\)\s*;\n} $body {} body]
set fillers [regsub -all -line {^\s*(FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n} $body {} body]
set channel [open $result_dir/net.v w]
puts -nonewline $channel $header$body
close $channel
puts "equiv: took scan_out off the netlist and dropped $taps tap cells and $fillers filler and decap cells"

# Find the clock gates that the clock tree copied into the register clusters. A copy is named
# clone_<n>_ and then its gate's name with every character but letters, digits and _ written as _.
set channel [open $synth_dir/ref.v]
set reference_gates {}
foreach {match gate} [regexp -all -inline {\n\s*ICG\w+\s+(\S+)\s*\(} [read $channel]] {
  lappend reference_gates $gate
  set gate_by_base([regsub -all {\W} [string trimleft $gate \\] _]) $gate
}
close $channel
set gates {}
foreach range [regexp -all -indices -inline {\n\s*ICG\w+\s+\S+\s*\([^;]*\);} $body] {
  set instance [string range $body {*}$range]
  regexp {ICG\w+\s+(\S+)} $instance match gate
  if {![regexp {\.GCLK\(\s*([^\s()]+)\s*\)} $instance match gated_clock($gate)]} {
    puts "equiv: clock gate $gate drives no net"
    exit 1
  }
  lappend gates $gate $range
}
set copies {}
foreach {gate range} $gates {
  if {$gate in $reference_gates} {
    continue
  }
  if {![regexp {^clone_\d+_(\w+)$} $gate match base] || ![info exists gate_by_base($base)]
      || ![info exists gated_clock($gate_by_base($base))]} {
    puts "equiv: clock gate $gate is not in the reference and copies none of its gates"
    exit 1
  }
  lappend copies $gate $range $gate_by_base($base)
}

# Turn each copy into a buffer on its gate's output in a second netlist. The checker finds no partner
# for a copy whose enable the repairs rebuilt apart from its gate's, but it pairs the two netlists,
# whose cells share their names. The reference is proved against the folded netlist and the folded
# netlist against the copied one; the folded netlist is only a step between them.
if {[llength $copies]} {
  set folded $header
  set start 0
  foreach {gate range original} $copies {
    append folded [string range $body $start [lindex $range 0]]
    append folded "  BUFx2_ASAP7_75t_R $gate (.A($gated_clock($original) ), .Y($gated_clock($gate) ));"
    set start [expr {[lindex $range 1] + 1}]
  }
  append folded [string range $body $start end]
  set channel [open $result_dir/folded.v w]
  puts -nonewline $channel $folded
  close $channel
  puts "equiv: wrote $result_dir/folded.v with [expr {[llength $copies] / 3}] copied clock gates as buffers on their gates"
}

# Read the Liberty paths once for the job files
set tools_dir [file dirname [file normalize [info script]]]
set liberty {}
foreach file $option(-liberty) {
  lappend liberty '[file normalize $file]'
}
cd $work_dir

# Write a job file from its template, run the checker on it in the working folder, and return the
# exit code and seconds
proc run_job {template job values} {
  global option liberty tools_dir
  set channel [open [file join $tools_dir $template]]
  set text [read $channel]
  close $channel
  set text [string map [concat $values [list @LIBERTY@ [join $liberty ", "] \
    @THREADS@ $option(-threads) @BUDGET@ $option(-budget)]] $text]
  set channel [open $job.yaml w]
  puts -nonewline $channel $text
  close $channel
  set start [clock seconds]
  set code 0
  if {[catch {exec eqcheck --config $job.yaml >@ stdout 2>@ stderr} message details]} {
    set error_code [dict get $details -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    } else {
      puts "equiv: the checker could not run: $message"
      set code 5
    }
  }
  return [list $code [expr {[clock seconds] - $start}]]
}

# Prove the netlist, or the folded netlist, against the reference
set proved $name/net.v
if {[llength $copies]} {
  set proved $name/folded.v
}
puts "equiv: proving $proved against the RTL in $work_dir (budget $option(-budget) s)"
set steps [list reference [run_job equiv_job.yaml $name [list @REFERENCE@ $synth/ref.v @BOXES@ $synth/ref.v.boxes \
  @NETLIST@ $proved @STAGES@ $synth/stages @GOLDEN_X@ $option(-golden_x) @RESULT@ $name]]]

# Prove the netlist against the folded one, unless the first proof failed
if {[llength $copies] && [lindex $steps 1 0] == 0} {
  puts "equiv: proving $name/net.v against $name/folded.v (budget $option(-budget) s)"
  lappend steps copies [run_job equiv_copies_job.yaml $name.copies [list @GOLDEN@ $name/folded.v \
    @BOXES@ $synth/ref.v.boxes @NETLIST@ $name/net.v @RESULT@ $name]]
}

# Pass on exit 0 of every step alone, because no answer (2) can hide a real difference
set verdicts {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "checker could not run"}
set code 0
set seconds 0
set parts {}
foreach {step result} $steps {
  lassign $result step_code step_seconds
  set verdict [expr {[dict exists $verdicts $step_code] ? [dict get $verdicts $step_code] : "exit $step_code"}]
  lappend parts "$step $verdict in $step_seconds s"
  if {$code == 0} {
    set code $step_code
  }
  incr seconds $step_seconds
}
if {[llength $copies] && [llength $steps] == 2} {
  lappend parts "copies not proved"
}
set verdict [expr {[dict exists $verdicts $code] ? [dict get $verdicts $code] : "exit $code"}]
set channel [open $result_dir/verdict.txt w]
puts $channel "$name $verdict $seconds s ([join $parts ", "])"
close $channel
puts "equiv: $name: $verdict (exit $code) in $seconds s ([join $parts ", "]), report in $result_dir"
exit [expr {$code == 0 ? 0 : 1}]
