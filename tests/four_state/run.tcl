source [file join [file dirname [info script]] .. .. scripts simulation.tcl]
package require json

set test "four state"
set design [expr {$argc > 0 ? [lindex $argv 0] : "design.json"}]
set work_dir [expr {$argc > 1 ? [lindex $argv 1] : "build/tests/four_state"}]
set bench [expr {$argc > 2 ? [lindex $argv 2] : "tests/four_state/four_state_tb.sv"}]
set limit_s 600

set command [simulator_command $test]
set models [kit_models $test 1]
require_file $test $design
require_file $test $bench

# RTL FILES
# The RTL comes from the design description, so that the bench reads what sign-off reads.
set file [open $design r]
if {[catch {set description [json::json2dict [read $file]]} message]} {
  verdict_fail $test "$design is not JSON: $message"
}
close $file
if {![dict exists $description files] || [llength [dict get $description files]] == 0} {
  verdict_fail $test "$design lists no files"
}
set sources [dict get $description files]
foreach source $sources {
  require_file $test $source
}
lappend sources $bench

# SIMULATION
set file_list $work_dir/files.f
write_file_list $file_list $models $sources
set log $work_dir/simulation.log
lassign [run_simulation $test $command $file_list {} $log $limit_s] status seconds

# VERDICT
set text [read_log $log]
if {$status != 0 || ![regexp -line {^FOUR STATE PASS: (.*)$} $text -> summary]} {
  set first [lindex [regexp -all -inline -line {^\d+\.\d+ ns: .* is .*$|^ERROR.*$} $text] 0]
  verdict_fail $test "exit $status on the RTL of $design[expr {$first ne "" ? " ($first)" : ""}], see $log"
}
verdict_pass $test "$summary, RTL of $design in $seconds s"
