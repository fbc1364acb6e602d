source flow/settings.tcl
set_thread_count $thread_count
file mkdir $reports_dir

# TECHNOLOGY, CELLS AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty [concat $slow_libs $fast_libs] {
  read_liberty $liberty
}
read_db [setting INPUT_DB $layout_dir/2_place.odb]

# CONSTRAINTS
# Setup is repaired at the slow corner and hold at both, in every timed mode.
set constraints_dir [file dirname $sdc_file]
foreach mode $timing_modes {
  read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too, so no leaf buffer drives more sinks. Options
# that only one router knows, such as a bound on skew, come from CLOCK_TREE_OPTIONS.
lassign $clock_wire_estimate resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}[setting CLOCK_TREE_OPTIONS {}]

# PROPAGATED CLOCKS
# The constraints give port budgets against the built tree, so they are read again behind it.
set ::clock_tree_built 1
foreach mode $timing_modes {
  read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
estimate_parasitics -placement

# SRAM CLOCK BALANCE
# The tree builder clocks the SRAMs up to 0.5 ns ahead of their read registers and spends that on
# read slack. Each SRAM's clock net gets buffers until its pins reach the mean arrival of the core
# clock's flops, so that no SRAM path rests on that skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flop_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "direction == input"] {
  if {[get_property $pin is_clock] && [string match {sg13g2_*df*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clock_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set clock_target [mean_arrival $flop_clock_pins]
puts [format "SRAM clock target: %.3f ns, the mean of %d flops" $clock_target [llength $flop_clock_pins]]

# Pins of one SRAM may hang on different leaves of the tree, so each leaf is delayed on its own.
set delay_buffers 0
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set sram_name [get_full_name $sram]
  set leaves [dict create]
  foreach pin [get_pins $sram_name/*CLK] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {leaf clock_pins} $leaves {
    set first [lindex $clock_pins 0]
    set before [get_property $first arrival_max_rise]
    set added 0
    while {$clock_target - [get_property $first arrival_max_rise] > $sram_clock_tolerance \
        && $added < $sram_clock_max_buffers} {
      set location [[[$block findInst $sram_name] findITerm [get_property $first lib_pin_name]] getBBox]
      set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pins \
        -location [list [expr {[$location xMin] / double($dbu)}] [expr {[$location yMin] / double($dbu)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set_dont_touch $buffer
      incr added
      incr delay_buffers
      estimate_parasitics -placement
    }
    puts [format "%s on %s: clock %.3f -> %.3f ns with %d buffers" $sram_name $leaf $before \
      [get_property $first arrival_max_rise] $added]
  }
}
puts "SRAM clock delay buffers: $delay_buffers"

# TIMING REPAIR
# Setup repair would merge leaves of the SRAM broadcast trees that the placement stage planned, and
# the finish stage would split them again, so the trees are held through it.
set broadcast_cells [get_cells -quiet sram_broadcast*]
set broadcast_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $broadcast_cells -filter "direction == output"]]
puts "SRAM broadcast trees held through repair: [llength $broadcast_cells] buffers, [llength $broadcast_nets] nets"
set_dont_touch $broadcast_cells
set_dont_touch $broadcast_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $broadcast_nets
unset_dont_touch $broadcast_cells
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
source flow/timing_report.tcl
set scenes {}
foreach mode $timing_modes {
  lappend scenes ${mode}_slow ${mode}_fast
}
write_timing_reports cts $scenes 1
write_static_slew cts 1
report_clock_skew > $reports_dir/cts_skew.txt
with_output_to_variable core_clock {
  report_clock_latency -clock core_clk -digits 3
  report_clock_skew -clock core_clk -digits 3
  report_clock_skew -hold -clock core_clk -digits 3
}
set report [open $reports_dir/cts_core_clock.txt w]
puts $report $core_clock
close $report
report_design_area

# OUTPUTS
write_db [setting OUTPUT_DB $layout_dir/3_cts.odb]
write_def [setting OUTPUT_DEF $layout_dir/3_cts.def]
