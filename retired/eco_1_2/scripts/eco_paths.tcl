source flow/settings.tcl

# INPUTS
# DATABASE, PARASITICS (the folder of final_slow.spef and final_fast.spef) and REPORT, from the
# environment. Exit 1 marks a group with no timed endpoint.
foreach name {DATABASE PARASITICS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco paths: FAIL, $name not given"
    exit 2
  }
}

# LAYOUT AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty [concat $slow_libs $fast_libs] {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
foreach corner {slow fast} {
  read_spef -name $corner $::env(PARASITICS)/final_$corner.spef
  define_scene func_$corner -mode func -liberty [set ${corner}_libs] -spef $corner
}

# ENDPOINT GROUPS
# The registers that the ECO feeds: each link's truncated counter and the two ID bits.
set groups {}
for {set link 0} {$link < 6} {incr link} {
  lappend groups truncated_$link "u_core.u_csr.link_count\\\[$link\\\]\\\[3\\\]*"
}
lappend groups answer_data_0 "u_core.u_csr.answer_data\\\[0\\\]*" answer_data_1 "u_core.u_csr.answer_data\\\[1\\\]*"

set status 0
set report [open $::env(REPORT) w]
puts $report "group endpoints setup_slow_ns hold_fast_ns"
foreach {group pattern} $groups {
  set pins [get_pins -quiet $pattern/D]
  set setup [find_timing_paths -path_delay max -scenes func_slow -to $pins -group_path_count 1]
  set hold [find_timing_paths -path_delay min -scenes func_fast -to $pins -group_path_count 1]
  if {[llength $pins] == 0 || [llength $setup] == 0 || [llength $hold] == 0} {
    puts $report "$group [llength $pins] - -"
    set status 1
    continue
  }
  puts $report [format "%s %d %.3f %.3f" $group [llength $pins] [get_property [lindex $setup 0] slack] \
    [get_property [lindex $hold 0] slack]]
}
close $report
puts [exec cat $::env(REPORT)]
puts "eco paths: [expr {$status ? {FAIL} : {written}}] $::env(REPORT)"
exit $status
