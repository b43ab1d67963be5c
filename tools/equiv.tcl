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

# Copy the netlist without the scan outputs, which the reference leaves out, and without the tap cells,
# which have no pins and no Liberty view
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
set channel [open $result_dir/net.v w]
puts -nonewline $channel $header$body
close $channel
puts "equiv: took scan_out off the netlist and dropped $taps tap cells"

# Write the job from its template
set template_file [file join [file dirname [info script]] equiv_job.yaml]
set channel [open $template_file]
set template [read $channel]
close $channel
set liberty {}
foreach file $option(-liberty) {
  lappend liberty '[file normalize $file]'
}
set job [string map [list \
  @REFERENCE@ $synth/ref.v \
  @BOXES@ $synth/ref.v.boxes \
  @NETLIST@ $name/net.v \
  @STAGES@ $synth/stages \
  @LIBERTY@ [join $liberty ", "] \
  @GOLDEN_X@ $option(-golden_x) \
  @THREADS@ $option(-threads) \
  @BUDGET@ $option(-budget) \
  @RESULT@ $name] $template]
set job_file $work_dir/$name.yaml
set channel [open $job_file w]
puts -nonewline $channel $job
close $channel

# Run the checker in the working folder
puts "equiv: proving $name against the RTL in $work_dir (budget $option(-budget) s)"
cd $work_dir
set start [clock seconds]
set code 0
if {[catch {exec eqcheck --config $name.yaml >@ stdout 2>@ stderr} message details]} {
  set error_code [dict get $details -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  } else {
    puts "equiv: the checker could not run: $message"
    set code 5
  }
}
set seconds [expr {[clock seconds] - $start}]

# Pass on exit 0 alone, because no answer (2) can hide a real difference
set verdicts {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "checker could not run"}
set verdict [expr {[dict exists $verdicts $code] ? [dict get $verdicts $code] : "exit $code"}]
set channel [open $result_dir/verdict.txt w]
puts $channel "$name $verdict $seconds s"
close $channel
puts "equiv: $name: $verdict (exit $code) in $seconds s, report in $result_dir"
exit [expr {$code == 0 ? 0 : 1}]
