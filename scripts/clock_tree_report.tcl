source flow/settings.tcl
set_thread_count $thread_count

# INPUTS
set corner [setting CORNER slow]
set mode [setting MODE func]
set database [setting DATABASE $layout_dir/final.odb]
set parasitics [setting PARASITICS extracted]
set spef_file [setting SPEF $layout_dir/parasitics/final_$corner.spef]
set named_paths [setting NAMED_PATHS ""] ;# launch instance and endpoint pin, joined by a comma
set path_count [setting PATH_COUNT 20]
set wanted_clocks [setting CLOCKS ""]
set report_name [expr {$mode eq "func" ? "clock_tree_$corner.txt" : "clock_tree_${mode}_$corner.txt"}]
set report_file [setting CLOCK_TREE_REPORT [file join $reports_dir $report_name]]
set lockup_pattern sg13g2_dllrq*

proc fail {message} {
  puts "clock tree report: FAIL $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
if {$mode ni $timing_modes} {
  fail "MODE is $mode, not one of $timing_modes"
}
# Extracted parasitics are for the finished layout, and placement estimates for the earlier stages.
if {$parasitics ni {extracted placement}} {
  fail "PARASITICS is $parasitics, not extracted or placement"
}
set inputs [expr {$parasitics eq "extracted" ? [list $database $spef_file] : [list $database]}]
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LAYOUT AND TIMING VIEWS
# Only the corner's own Liberty is read, so that every delay comes from it.
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach liberty [set ${corner}_libs] {
    read_liberty $liberty
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  if {$parasitics eq "extracted"} {
    read_spef $spef_file
  } else {
    set_wire_estimates
    lassign $clock_wire_estimate clock_resistance clock_capacitance
    set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
    estimate_parasitics -placement
  }
} message]} {
  puts "clock tree report: FAIL the layout could not be read: $message"
  exit 2
}

set problems {}
set lines {}
lappend lines "Clock tree of $database, mode $mode, corner $corner"
lappend lines "database written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"

if {$parasitics eq "extracted"} {
  # The finish stage scales one extraction per corner through the SPEF's capacitance unit, so the
  # unit is printed with the report to show which scale was timed.
  set capacitance_unit "no *C_UNIT line"
  set spef [open $spef_file r]
  for {set line_number 0} {$line_number < 40 && [gets $spef line] >= 0} {incr line_number} {
    if {[string match {\*C_UNIT *} $line]} {
      set capacitance_unit $line
      break
    }
  }
  close $spef
  lappend lines "parasitics $spef_file ($capacitance_unit)"

  # A SPEF of another database leaves nets without parasitics, which the timer would then estimate.
  # Only drivers of nets without loads, such as unused SRAM outputs, may stay unannotated.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated 0
  set unannotated_names {}
  set pad_port_nets 0
  proc pad_port_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getBTerms]] != 1} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isPad]} {
        return 0
      }
    }
    return 1
  }
  foreach line [split $annotation "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name eq "" || [string match {Found *} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
    # A port joins its pad at the pad's own pin, so that net has no wire to extract.
    if {[llength $net] != 1 || [catch {get_full_name $net} net_name]} {
      set net ""
      set net_name $name
    }
    if {[pad_port_net $net_name]} {
      incr pad_port_nets
      continue
    }
    # A pin on no net, such as a spare cell's output, has nothing to annotate.
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      if {[llength $unannotated_names] < 10} {
        lappend unannotated_names $net_name
      }
    }
  }
  lappend lines "$pad_port_nets nets join a port to its pad without a wire and have no parasitics"
  if {$unannotated > 0} {
    lappend problems "$unannotated loaded nets have no parasitics from $spef_file, among them [join $unannotated_names {, }]"
  }
} else {
  lappend lines "parasitics estimated from the placement, clock wires at $clock_resistance kohm and $clock_capacitance pF per um as the tree was built"
}
lappend lines "arrivals are the latest rise arrivals of the propagated clocks, with the constraints' derates"

# CLOCKS
set defined_clocks [lmap clock [all_clocks] {get_name $clock}]
if {$wanted_clocks eq ""} {
  set clock_names $defined_clocks
} else {
  set clock_names {}
  foreach name $wanted_clocks {
    if {$name in $defined_clocks} {
      lappend clock_names $name
    } else {
      lappend problems "clock $name is not defined in mode $mode (defined: $defined_clocks)"
    }
  }
}
if {[llength $clock_names] == 0} {
  lappend problems "no clock to report"
}

proc summary {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  return [list $count [lindex $sorted 0] $median [lindex $sorted end]]
}

proc summary_line {label values} {
  lassign [summary $values] count low median high
  return [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $median $high [expr {$high - $low}]]
}

proc arrival {pin {delay max}} {
  set value [get_property $pin arrival_${delay}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The nearest clock gate above a clock net, through buffers and inverters, or "" where the net
# comes from the root without one.
set gate_of_net [dict create]
proc gate_above {net} {
  set name [get_full_name $net]
  if {[dict exists $::gate_of_net $name]} {
    return [dict get $::gate_of_net $name]
  }
  set gate ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set gate [get_full_name $cell]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gate [gate_above [get_nets -of_objects $input]]
    }
  }
  dict set ::gate_of_net $name $gate
  return $gate
}

# SINKS
# Every register, latch and macro clock pin of a clock is one sink. A clock generated on an output
# port has that port as its only sink.
set sink_class [dict create]
set sink_gate [dict create]
set sink_arrival [dict create]
set sink_early [dict create]
set clock_sinks [dict create]
foreach clock_name $clock_names {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set gate ""
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set class sram
    } elseif {[string match $lockup_pattern [get_property $cell ref_name]]} {
      set class lockup_latch
    } else {
      set gate [gate_above [get_nets -of_objects $pin]]
      set class [expr {$gate eq "" ? "flop" : "gated_flop"}]
    }
    set value [arrival $pin]
    if {$value eq ""} {
      lappend problems "$clock_name: no arrival at $name"
      continue
    }
    dict set sink_class $name $class
    dict set sink_gate $name $gate
    dict set sink_arrival $name $value
    dict set sink_early $name [arrival $pin min]
    lappend pins $name
  }
  foreach port [get_property [get_clocks $clock_name] sources] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set value [arrival $port]
    if {$value eq ""} {
      lappend problems "$clock_name: no arrival at port $name"
      continue
    }
    dict set sink_class $name forwarded_port
    dict set sink_gate $name ""
    dict set sink_arrival $name $value
    dict set sink_early $name [arrival $port min]
    lappend pins $name
  }
  if {[llength $pins] == 0} {
    lappend problems "$clock_name: no clock sinks found"
  }
  dict set clock_sinks $clock_name $pins
}

# INSERTION DELAY
# The last two columns take the earliest arrival at the derate for hold, against the latest at the
# derate for setup, as a timer's skew report does before it gives back the common path.
lappend lines "" "INSERTION DELAY (ns)"
lappend lines [format "%-44s %6s %8s %8s %8s %8s %9s %9s" clock/sinks count min median max spread early_min \
  late_early]
foreach clock_name $clock_names {
  set groups [dict create registers {} sram {} forwarded_port {}]
  set early [dict create registers {} sram {} forwarded_port {}]
  foreach name [dict get $clock_sinks $clock_name] {
    set class [dict get $sink_class $name]
    set group [expr {$class in {sram forwarded_port} ? $class : "registers"}]
    dict lappend groups $group [dict get $sink_arrival $name]
    dict lappend early $group [dict get $sink_early $name]
  }
  dict for {group values} $groups {
    if {[llength $values] > 0} {
      set early_min [lindex [lsort -real [dict get $early $group]] 0]
      set late_max [lindex [lsort -real $values] end]
      lappend lines [format "%s %9.3f %9.3f" [summary_line "$clock_name $group" $values] $early_min \
        [expr {$late_max - $early_min}]]
    }
  }
}

# SPREAD BY SINK CLASS
# Each class is also left out of the whole, which shows how much of the clock's spread it makes.
lappend lines "" "SPREAD BY SINK CLASS (ns)"
lappend lines [format "%-44s %6s %8s %8s %8s %8s %10s" clock/class count min median max spread without_it]
foreach clock_name $clock_names {
  set all {}
  set by_class [dict create]
  foreach name [dict get $clock_sinks $clock_name] {
    set value [dict get $sink_arrival $name]
    lappend all $value
    dict lappend by_class [dict get $sink_class $name] $value
  }
  if {[llength $all] == 0} {
    continue
  }
  lappend lines "[summary_line "$clock_name all" $all]          -"
  foreach class {flop gated_flop sram lockup_latch forwarded_port} {
    if {![dict exists $by_class $class]} {
      continue
    }
    set others {}
    dict for {other values} $by_class {
      if {$other ne $class} {
        lappend others {*}$values
      }
    }
    if {[llength $others] > 0} {
      lassign [summary $others] count low median high
      set without [format %10.3f [expr {$high - $low}]]
    } else {
      set without [format %10s -]
    }
    lappend lines "[summary_line "$clock_name $class" [dict get $by_class $class]] $without"
  }
}

# SKEW BUDGET
# The spread of the latest arrivals over every sink of the budgeted clock but a forwarded port,
# judged at the slow corner only.
if {$corner eq "slow" && $skew_budget_clock in $clock_names} {
  set budget_arrivals {}
  foreach name [dict get $clock_sinks $skew_budget_clock] {
    if {[dict get $sink_class $name] ne "forwarded_port"} {
      lappend budget_arrivals [dict get $sink_arrival $name]
    }
  }
  lassign [summary $budget_arrivals] count low median high
  set spread [expr {$high - $low}]
  lappend lines "" [format "SKEW BUDGET: %s spread %.3f ns over %d sinks (%.3f to %.3f), at most %.3f ns" \
    $skew_budget_clock $spread $count $low $high $skew_budget_ns]
  if {$spread > $skew_budget_ns} {
    lappend problems [format "%s skew %.3f ns is over its budget of %.3f ns" $skew_budget_clock $spread $skew_budget_ns]
  }
}

# EARLIEST AND LATEST SINKS
lappend lines "" "EARLIEST AND LATEST SINKS (ns)"
foreach clock_name $clock_names {
  set ranked [lsort -real -index 1 [lmap name [dict get $clock_sinks $clock_name] {
    list $name [dict get $sink_arrival $name]
  }]]
  if {[llength $ranked] > 10} {
    set ranked [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]]
  }
  foreach entry $ranked {
    lassign $entry name value
    lappend lines [format "%-10s %8.3f %-14s %s" $clock_name $value [dict get $sink_class $name] $name]
  }
}

# GATED BRANCHES
# One line per RTL clock gate: the arrival at the gate's own clock pin, then its flops.
set gate_names {}
lappend lines "" "GATED BRANCHES (ns)"
lappend lines [format "%-10s %-84s %8s %6s %8s %8s %8s %8s" clock gate gate_clk flops min median max spread]
foreach clock_name $clock_names {
  set by_gate [dict create]
  foreach name [dict get $clock_sinks $clock_name] {
    set gate [dict get $sink_gate $name]
    if {$gate ne ""} {
      dict lappend by_gate $gate [dict get $sink_arrival $name]
    }
  }
  foreach gate [lsort [dict keys $by_gate]] {
    lappend gate_names $gate
    set gate_clock_pin [get_pins -of_objects [get_cells $gate] -filter "is_clock == 1"]
    set gate_arrival [expr {[llength $gate_clock_pin] == 1 ? [arrival $gate_clock_pin] : ""}]
    if {$gate_arrival eq ""} {
      lappend problems "$clock_name: no arrival at the clock pin of $gate"
      set gate_arrival NaN
    } else {
      dict set sink_class [get_full_name $gate_clock_pin] clock_gate
      dict set sink_arrival [get_full_name $gate_clock_pin] $gate_arrival
    }
    lassign [summary [dict get $by_gate $gate]] count low median high
    lappend lines [format "%-10s %-84s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $gate $gate_arrival \
      $count $low $median $high [expr {$high - $low}]]
  }
}

# SKEW ON TIMED PATHS
# The worst paths of each clock's group that start at a register, latch or macro. Paths from input
# ports are left out, since their launch has no tree, and so are paths to output ports that the
# board's clock captures. Skew is the capture arrival less the launch arrival, and it costs setup
# slack where it is negative and hold slack where it is positive. A forwarded clock's arrival holds
# its divider and pad, which the data's own pads match, so those paths show skew but no cost.
proc launch_pin {startpoint} {
  foreach edge [get_timing_edges -to $startpoint] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_register_clock]} {
      return $from
    }
  }
  return ""
}

proc capture_pin {path_end} {
  set pin [get_property $path_end endpoint_clock_pin]
  if {$pin ne ""} {
    return $pin
  }
  set clock [get_property $path_end endpoint_clock]
  if {$clock ne ""} {
    foreach source [get_property $clock sources] {
      return $source
    }
  }
  return ""
}

proc pin_class {name} {
  if {[dict exists $::sink_class $name]} {
    return [dict get $::sink_class $name]
  }
  return other
}

# The clock gates' enables are timed against the gates' own clock pins, which sit well up the
# tree, so they are a group of their own.
set launch_cells [all_registers]
set path_groups {}
foreach clock_name $clock_names {
  lappend path_groups $clock_name [list -path_group $clock_name]
}
if {[llength $gate_names] > 0} {
  lappend path_groups clock_gates [list -to [get_cells $gate_names]]
}
set path_lines {}
set worst_lines {}
foreach {clock_name group_options} $path_groups {
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $delay {*}$group_options -from $launch_cells \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set worst_cost ""
    set worst_line ""
    set skews {}
    set board_paths 0
    foreach path_end $path_ends {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set start [launch_pin [get_property $path_end startpoint]]
      set capture [capture_pin $path_end]
      if {$start eq "" || $capture eq ""} {
        lappend problems "$clock_name: no launch or capture clock pin on the $check path to $endpoint"
        continue
      }
      set capture_class [pin_class [get_full_name $capture]]
      if {[get_property $path_end endpoint_clock_pin] eq "" && $capture_class ne "forwarded_port"} {
        incr board_paths
        continue
      }
      set launch_arrival [arrival $start]
      set capture_arrival [arrival $capture]
      if {$launch_arrival eq "" || $capture_arrival eq ""} {
        lappend problems "$clock_name: no clock arrival on the $check path to $endpoint"
        continue
      }
      set skew [expr {$capture_arrival - $launch_arrival}]
      lappend skews $skew
      if {$capture_class eq "forwarded_port"} {
        set cost -
      } else {
        set cost [format %.3f [expr {$check eq "setup" ? max(0.0, -$skew) : max(0.0, $skew)}]]
      }
      set line [format "%-11s %-5s %8.3f %8.3f %8.3f %8.3f %6s %-14s %-14s %s -> %s" $clock_name $check \
        [get_property $path_end slack] $launch_arrival $capture_arrival $skew $cost \
        [pin_class [get_full_name $start]] $capture_class [get_full_name [get_property $path_end startpoint]] \
        $endpoint]
      lappend path_lines $line
      if {$cost ne "-" && ($worst_cost eq "" || $cost > $worst_cost)} {
        set worst_cost $cost
        set worst_line $line
      }
    }
    if {[llength $skews] == 0} {
      lappend problems "$clock_name: no $check paths found between clock pins of the chip"
      continue
    }
    lassign [summary $skews] count low median high
    if {$worst_cost eq ""} {
      set worst_cost -
    }
    lappend worst_lines [format "%-11s %-5s %6d %6d %8.3f %8.3f %8.3f %10s" $clock_name $check $count $board_paths \
      $low $median $high $worst_cost]
    if {$worst_line ne ""} {
      lappend path_lines "  worst cost: $worst_line"
    }
  }
}
lappend lines "" "SKEW ON THE WORST $path_count PATHS OF EACH GROUP (ns)"
lappend lines [format "%-11s %-5s %6s %6s %8s %8s %8s %10s" clock check paths board min_skew median max_skew worst_cost]
lappend lines {*}$worst_lines
lappend lines "" [format "%-11s %-5s %8s %8s %8s %8s %6s %-14s %-14s %s" clock check slack launch capture skew cost \
  launch_class capture_class "startpoint -> endpoint"]
lappend lines {*}$path_lines

# NAMED PATHS
# Paths that another run found worst, followed through a change of the tree.
if {[llength $named_paths] > 0} {
  lappend lines "" "NAMED PATHS (ns)"
  lappend lines [format "%-5s %8s %8s %8s %8s %s" check slack launch capture skew "startpoint -> endpoint"]
}
foreach named_path $named_paths {
  lassign [split $named_path ,] from to
  foreach {check delay} {setup max hold min} {
    if {[catch {find_timing_paths -path_delay $delay -from [get_cells -quiet $from] -to [get_pins -quiet $to]} \
        path_end]} {
      set path_end {}
    }
    set start [expr {[llength $path_end] == 1 ? [launch_pin [get_property $path_end startpoint]] : ""}]
    set capture [expr {[llength $path_end] == 1 ? [capture_pin $path_end] : ""}]
    if {$start eq "" || $capture eq ""} {
      lappend problems "no $check path from $from to $to"
      continue
    }
    set launch_arrival [arrival $start]
    set capture_arrival [arrival $capture]
    lappend lines [format "%-5s %8.3f %8.3f %8.3f %8.3f %s -> %s" $check [get_property $path_end slack] \
      $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] $from $to]
  }
}

# The timer's own account of the named paths, with the common-path credit.
foreach named_path $named_paths {
  lassign [split $named_path ,] from to
  if {[llength [get_cells -quiet $from]] != 1 || [llength [get_pins -quiet $to]] != 1} {
    continue
  }
  foreach delay {max min} {
    with_output_to_variable path_report {
      report_checks -path_delay $delay -from [get_cells $from] -to [get_pins $to] -format full_clock_expanded \
        -digits 3
    }
    lappend lines "" {*}[split [string trim $path_report] "\n"]
  }
}

# TIMER SKEW REPORT
# The timer's own figure, for comparison: late launch against early capture, with uncertainty and
# the common-path credit, and clock gate pins among the sinks.
with_output_to_variable timer_skew {
  report_clock_skew -setup
  report_clock_skew -hold
}
lappend lines "" "TIMER SKEW REPORT" {*}[split [string trim $timer_skew] "\n"]

# OUTPUT
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
foreach problem $problems {
  puts $report "FAIL $problem"
}
close $report
puts [join $lines "\n"]

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  puts "clock tree report: FAIL, see the lines above and $report_file"
  exit 1
}
puts "clock tree report: [llength $clock_names] clocks at the $corner corner in $mode, written to $report_file"
