# INPUTS
# Given in the environment: DEF, SPEF, LEF_FILES, LIBERTY_SLOW and optionally REPORT and SCAN_CHAINS.
# Exit 1 marks a late or untimed enable pin or a count other than the expected one, exit 2 a check
# that could not run.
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
  set chain_report [setting SCAN_CHAINS [file join [file dirname $::env(DEF)] reports scan_chains.txt]]
  set expected_gates [setting EXPECTED_GATES 536]
  set expected_macros [setting EXPECTED_MACROS 10]
  set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
  set macro_enables {A_MEN B_MEN}
  set bist_pins {A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN}

  # EXPECTED SCAN ENABLES
  # Every flop on a chain has one scan enable, so the chain report's lengths add up to their count.
  set expected_flops 0
  set channel [open $chain_report]
  if {[gets $channel line] < 0 || [lrange $line 0 3] ne {chain scan_in scan_out length}} {
    close $channel
    error "$chain_report has no header of chain, scan_in, scan_out and length"
  }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string is integer -strict [lindex $line 0]] || ![string is integer -strict [lindex $line 3]]} {
      close $channel
      error "unparsed line in $chain_report: $line"
    }
    incr expected_flops [lindex $line 3]
  }
  close $channel
  if {$expected_flops == 0} {
    error "$chain_report lists no chain"
  }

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
  # every enable pin that it drives against the next edge one scan period later.
  set ::clock_tree_built 1
  read_sdc constraints/capture.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk -max $input_delay_max [get_ports scan_en]
  set_input_delay -clock scan_clk -min $input_delay_min [get_ports scan_en]
  read_spef $::env(SPEF)

  # ENABLE PINS
  set flop_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCE"]
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == SCE"]
  set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
  set macro_pins {}
  foreach macro $macros {
    foreach name $macro_enables {
      lappend macro_pins {*}[get_pins -of_objects $macro -filter "lib_pin_name == $name"]
    }
  }
  set kinds [list \
    "scan enable" scan_enables $flop_pins $expected_flops \
    "gate test enable" gate_test_enables $gate_pins $expected_gates \
    "memory enable" memory_enables $macro_pins [expr {[llength $macro_enables] * $expected_macros}]]
  set lines {}

  # BIST PORTS
  # The BIST port must stay off through test mode, since the macro allows no access in the cycle
  # before or after its BIST enable changes. These pins are held low in capture and not timed.
  set held_pins 0
  foreach macro $macros {
    foreach name $bist_pins {
      set pin [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
      if {[llength $pin] != 1 || [sta::pin_sim_logic_value $pin] ne "0"} {
        incr failures
        lappend lines "FAIL BIST pin $name of [get_full_name $macro] is not held low in capture"
      } else {
        incr held_pins
      }
    }
  }
  set expected_held [expr {[llength $bist_pins] * $expected_macros}]
  if {$held_pins != $expected_held} {
    incr failures
    lappend lines "FAIL $held_pins BIST pins held low, $expected_held expected"
  }

  # SLACK
  set checked 0
  set worst_setup ""
  set worst_setup_pin ""
  set worst_hold ""
  set summary {}
  foreach {kind label pins expected} $kinds {
    set kind_setup ""
    set kind_setup_pin ""
    set kind_hold ""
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
      if {$kind_setup eq "" || $setup < $kind_setup} {
        set kind_setup $setup
        set kind_setup_pin $name
      }
      if {$kind_hold eq "" || $hold < $kind_hold} {
        set kind_hold $hold
      }
      if {$setup < 0.0 || $hold < 0.0} {
        incr failures
        lappend lines [format "FAIL %s %s setup %.3f ns hold %.3f ns" $kind $name $setup $hold]
      }
    }

    # COUNTS
    if {[llength $pins] != $expected} {
      incr failures
      lappend lines "FAIL [llength $pins] ${kind}s found, $expected expected"
    }
    if {$kind_setup eq ""} {
      lappend summary [format "%s %d of %d, none timed" $label [llength $pins] $expected]
    } else {
      lappend summary [format "%s %d of %d, setup %.3f ns (%s), hold %.3f ns" $label [llength $pins] $expected \
        $kind_setup $kind_setup_pin $kind_hold]
    }
  }

  # OTHER LOADS
  # A pin that scan_en reaches but that is none of the above would go unreported here, so the
  # endpoints in its fan-out must be exactly the pins checked. The antenna diodes at the macro pins
  # end there too and are left out.
  set diodes [dict create]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_antenna*"]] {
    dict set diodes [get_full_name $pin] 1
  }
  set reached 0
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {![dict exists $diodes [get_full_name $pin]]} {
      incr reached
    }
  }
  if {$reached != $checked} {
    incr failures
    lappend lines "FAIL scan_en reaches $reached endpoints besides antenna diodes, $checked enable pins checked"
  }

  # VERDICT
  lappend summary "held_bist_pins $held_pins of $expected_held"
  set lines [concat $summary $lines]
  if {$failures > 0} {
    set verdict "FAIL $failures failures among $checked enable pins, see the lines above"
  } else {
    set verdict [format "PASS %d scan enables, %d gate test enables and %d memory enables, worst setup %.3f ns rising and %.3f ns falling (%s), worst hold %.3f ns, scan_en %.1f ns after the clock edge" \
      [llength $flop_pins] [llength $gate_pins] [llength $macro_pins] $worst_rise $worst_fall $worst_setup_pin \
      $worst_hold $input_delay_max]
  }
  if {$worst_setup_pin ne ""} {
    report_checks -path_delay max -from [get_ports scan_en] -through [get_pins $worst_setup_pin] -format full_clock_expanded
  }
  foreach line [lrange $lines 0 29] {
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
