# INPUTS
foreach name {MODE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set report_file $::env(REPORT)
file delete $report_file.failed
set ::env(SDC) constraints/$mode.sdc
source scripts/timing_corner.tcl

# Endpoints that the modes leave unconstrained on purpose, with the reason printed beside them.
set explained_endpoints {
  func {out_clk {the forwarded clock's own port, on which the generated clock out_clk is defined and against which the output bus is timed}}
  bist {out_clk {the forwarded clock's own port, on which the generated clock out_clk is defined and against which the output bus is timed}}
  shift {}
  capture {}
}
# Interface pins that a mode leaves without a timed path on purpose.
set explained_ports {
  func {}
  bist {}
  shift {spi_sclk {test_mode holds the SPI clock mux on clk_core and the constraints disable its spi_sclk input, so the pin reaches no timed path in scan shift}}
  capture {spi_sclk {test_mode holds the SPI clock mux on clk_core and the constraints disable its spi_sclk input, so the pin reaches no timed path in capture}}
}
set interfaces {
  {link inputs} {link*_data[*] link*_strobe}
  {output bus} {out_data[*] out_valid out_clk}
  {busy flag} {out_busy}
  {SPI} {spi_sclk spi_cs_n spi_mosi spi_miso}
  {chip reset} {rst_n}
}

file mkdir [file dirname $report_file]
set report [open $report_file.partial w]
set failures {}

proc slack_text {path_ends} {
  if {[llength $path_ends] == 0} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $path_ends 0] slack]]
}

proc endpoint_summary {path_ends} {
  set worst "-"
  set total 0.0
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst ne "-"} {
    set worst [format "%.3f" $worst]
  }
  return [list $worst [format "%.3f" $total] [llength $path_ends]]
}

# The full report of one path, found again by its start and end pins.
proc path_text {path_end delay} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    set from [list -from $start]
  } else {
    set from [list -through $start]
  }
  with_output_to_variable text {
    report_checks -path_delay $delay {*}$from -to $end -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 -group_path_count 1 -no_line_splits
  }
  return $text
}

proc section {title body} {
  puts $::report "\n== $title ==\n"
  if {[catch {uplevel #0 $body} message]} {
    puts $::report "SECTION FAILED: $message"
    lappend ::failures "$title: $message"
  }
}

# HEADER
puts $report "Timing report, mode $mode, corner $corner"
puts $report "layout: $::env(DATABASE)"
puts $report "parasitics: $spef_file"
puts $report "constraints: $mode_sdc"
foreach liberty $corner_libs {
  puts $report "liberty: $liberty"
}

set as_read $report_file.sdc
write_sdc $as_read
set sdc_lines {}
set sdc_text [open $as_read]
set command ""
while {[gets $sdc_text line] >= 0} {
  append command [string trimright $line "\\"]
  if {[string index $line end] ne "\\"} {
    lappend sdc_lines $command
    set command ""
  }
}
close $sdc_text
file delete $as_read

section "Derates" {
  set derates [lsearch -all -inline -glob $sdc_lines {set_timing_derate *}]
  if {[llength $derates] == 0} {
    error "the constraints as read set no derate"
  }
  foreach line $derates {
    puts $report $line
  }
}

# PATH GROUPS
section "Path groups" {
  puts $report [format "%-14s %9s %9s %10s %9s %9s %10s" group setup_ns setup_tns setup_ends hold_ns hold_tns hold_ends]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set row [list $group]
    foreach delay {max min} {
      lappend row {*}[endpoint_summary [find_timing_paths -path_delay $delay -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1]]
    }
    puts $report [format "%-14s %9s %9s %10s %9s %9s %10s" {*}[string map {" " _} [lindex $row 0]] {*}[lrange $row 1 end]]
  }
}

section "Clocks" {
  puts $report [format "%-10s %9s  %s" clock period_ns source]
  foreach clock [all_clocks] {
    puts $report [format "%-10s %9.3f  %s" [get_name $clock] [get_property $clock period] \
      [join [lmap source [get_property $clock sources] {get_full_name $source}] " "]]
  }
}

# WORST PATHS
foreach {delay title} {max setup min hold} {
  section "Worst $title paths" {
    set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack] 0 9]
    puts $report [format "%4s %9s  %s" rank slack_ns "startpoint -> endpoint"]
    set rank 0
    foreach path_end $ends {
      puts $report [format "%4d %9.3f  %s -> %s" [incr rank] [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    foreach path_end $ends {
      puts $report "\n[path_text $path_end $delay]"
    }
  }
}

# PORT PATHS
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

foreach {interface patterns} $interfaces {
  section "Ports: $interface" {
    puts $report [format "%-16s %-6s %9s %9s  %s" port dir setup_ns hold_ns note]
    set timed {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      if {[dict exists $clock_sources $name]} {
        puts $report [format "%-16s %-6s %9s %9s  %s" $name $direction - - "source of clock [dict get $clock_sources $name]"]
        continue
      }
      set setup [find_timing_paths -path_delay max $side $port -group_path_count 1 -sort_by_slack]
      set hold [find_timing_paths -path_delay min $side $port -group_path_count 1 -sort_by_slack]
      set note ""
      if {[llength $setup] == 0 && [llength $hold] == 0} {
        if {[dict exists $explained_ports $mode $name]} {
          set note "no timed path: [dict get $explained_ports $mode $name]"
        } else {
          set note "NO TIMED PATH"
          lappend ::failures "port $name has no timed path"
        }
      } elseif {[llength $hold] == 0} {
        set note "no hold check"
      }
      puts $report [format "%-16s %-6s %9s %9s  %s" $name $direction [slack_text $setup] [slack_text $hold] $note]
      lappend timed $port
    }
    foreach delay {max min} {
      set worst {}
      foreach port $timed {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path_end [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -sort_by_slack] {
          if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
          }
        }
      }
      if {$worst ne ""} {
        puts $report "\n[path_text $worst $delay]"
      }
    }
  }
}

# CROSSING BOUNDS
# Each set_max_delay of the constraints as read is replayed into a list, so that its own -from,
# -to and -through objects select the paths that it bounds.
section "Crossing bounds" {
  set bounds {}
  rename set_max_delay timer_set_max_delay
  proc set_max_delay {args} {
    lappend ::bounds $args
  }
  set bound_lines [lsearch -all -inline -glob $sdc_lines {set_max_delay *}]
  set failed [catch {
    foreach line $bound_lines {
      eval $line
    }
  } message]
  rename set_max_delay ""
  rename timer_set_max_delay set_max_delay
  if {$failed} {
    error $message
  }
  if {[llength $bound_lines] == 0} {
    puts $report "The constraints of this mode set no max delay."
  }
  foreach line $bound_lines arguments $bounds {
    set selection {}
    set flags {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-from -to -through}} {
        lappend selection $word [lindex $arguments [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        set limit $word
      }
    }
    set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set holds [find_timing_paths -path_delay min {*}$selection -group_path_count 1000000 -endpoint_path_count 1]
    lassign [endpoint_summary $ends] worst total count
    puts $report "bound: [regsub -all {\s+} $line " "]"
    puts $report "  limit $limit ns[expr {"-ignore_clock_latency" in $flags ? ", data path only" : ""}], $count endpoints, worst slack $worst ns, hold [expr {[llength $holds] ? "[slack_text $holds] ns worst" : "not timed"}]"
    if {$count > 0} {
      puts $report "\n[path_text [lindex $ends 0] max]"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
section "Constraint checks" {
  with_output_to_variable text {
    check_setup -verbose
  }
  puts $report [string trim $text]
  set unconstrained {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      lappend unconstrained $name
    } else {
      set listing 0
    }
  }
  set reasons [dict get $explained_endpoints $mode]
  puts $report ""
  foreach name $unconstrained {
    if {[dict exists $reasons $name]} {
      puts $report "unconstrained endpoint $name: [dict get $reasons $name]"
    } else {
      puts $report "UNEXPLAINED unconstrained endpoint $name"
      lappend failures "unexplained unconstrained endpoint $name"
    }
  }
  if {[llength $unconstrained] == 0} {
    puts $report "No unconstrained endpoint."
  }
}

puts $report "\n== Result ==\n"
if {[llength $failures] > 0} {
  puts $report "FAILED: [join $failures {; }]"
} else {
  puts $report "every section written, every unconstrained endpoint explained"
}
close $report

# A failed report is kept beside its target, so that make does not take it for a finished one.
if {[llength $failures] > 0} {
  file rename -force $report_file.partial $report_file.failed
  puts "timing report $mode $corner: [join $failures {; }], see $report_file.failed"
  exit 1
}
file rename -force $report_file.partial $report_file
puts "timing report $mode $corner: $report_file"
