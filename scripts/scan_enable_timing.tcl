# INPUTS
# Given in the environment: DEF, SPEF, LEF_FILES, LIBERTY_SLOW and optionally REPORT. Exit 1 marks
# a late or untimed enable pin, exit 2 a check that could not run.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
if {[catch {
  set input_delay_max 13.0
  set input_delay_min 2.0
  set report_file [setting REPORT ""]

  # LAYOUT
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach liberty $::env(LIBERTY_SLOW) {
    read_liberty $liberty
  }
  read_def $::env(DEF)

  # CAPTURE CYCLE
  # The capture mode holds scan_en low. Here it is released and driven by the tester like the other
  # pins, so that its fall after the last shift edge and its rise after the capture edge are timed to
  # every scan enable and clock gate test enable against the next edge one scan period later.
  set ::clock_tree_built 1
  read_sdc constraints/capture.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk -max $input_delay_max [get_ports scan_en]
  set_input_delay -clock scan_clk -min $input_delay_min [get_ports scan_en]
  read_spef $::env(SPEF)

  # ENABLE PINS
  set flop_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCE"]
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == SCE"]
  set lines {}
  set checked 0
  set worst_setup ""
  set worst_setup_pin ""
  set worst_hold ""
  foreach {kind pins} [list "scan enable" $flop_pins "gate test enable" $gate_pins] {
    foreach pin $pins {
      incr checked
      set name [get_full_name $pin]
      set rise [get_property $pin slack_max_rise]
      set fall [get_property $pin slack_max_fall]
      set hold [get_property $pin slack_min]
      if {$rise in {INF -INF} || $fall in {INF -INF} || $hold in {INF -INF}} {
        incr failures
        lappend lines "FAIL $kind $name not timed on both edges"
        continue
      }
      set setup [expr {min($rise, $fall)}]
      foreach edge {rise fall} {
        set slack [set $edge]
        if {![info exists worst_$edge] || $slack < [set worst_$edge]} {
          set worst_$edge $slack
        }
      }
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
        set worst_setup_pin $name
      }
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
      if {$setup < 0.0 || $hold < 0.0} {
        incr failures
        lappend lines [format "FAIL %s %s setup %.3f ns hold %.3f ns" $kind $name $setup $hold]
      }
    }
  }

  # VERDICT
  if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
    incr failures
    set verdict "FAIL [llength $flop_pins] scan enables and [llength $gate_pins] gate test enables found"
  } elseif {$failures > 0} {
    set verdict "FAIL $failures of $checked enable pins late or not timed"
  } else {
    set verdict [format "PASS %d scan enables and %d gate test enables, worst setup %.3f ns rising and %.3f ns falling (%s), worst hold %.3f ns, scan_en %.1f ns after the clock edge" \
      [llength $flop_pins] [llength $gate_pins] $worst_rise $worst_fall $worst_setup_pin $worst_hold $input_delay_max]
  }
  if {$worst_setup_pin ne ""} {
    report_checks -path_delay max -from [get_ports scan_en] -through [get_pins $worst_setup_pin] -format full_clock_expanded
  }
  foreach line [lrange $lines 0 19] {
    puts $line
  }
  puts "scan enable: $verdict"
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join [concat $lines [list "scan enable: $verdict"]] "\n"]
    close $channel
  }
} message]} {
  puts "scan enable: FAIL the check could not run: $message"
  exit 2
}

exit [expr {$failures > 0 ? 1 : 0}]
