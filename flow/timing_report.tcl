# Worst slack per scene and clock, the worst paths of each clock with their logic depth, and the
# SRAM paths, which must keep 0.42 ns of setup slack in the functional mode.

proc path_line {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set between [lrange $cells 1 end-1]
  set buffers 0
  foreach cell $between {
    if {[get_property [get_cells $cell] is_buffer]} {
      incr buffers
    }
  }
  return [format "%8.3f %3d %3d %s -> %s" [get_property $path_end slack] [llength $between] $buffers \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc worst_slack_of {scene delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

proc write_timing_reports {stage scenes with_hold} {
  set slack_report [open $::reports_dir/${stage}_slack.txt w]
  set path_report [open $::reports_dir/${stage}_paths.txt w]
  puts $slack_report "scene group worst_setup_ns worst_hold_ns"
  puts $path_report "slack_ns depth buffers startpoint -> endpoint"
  set srams [get_cells -of_objects [get_pins -hierarchical */B_DOUT*]]
  foreach scene $scenes {
    # Each mode has clocks of its own, and the timer lists those of the mode in force.
    set_mode [regsub {_(slow|fast)$} $scene ""]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set hold [expr {$with_hold ? [worst_slack_of $scene min -path_group $clock_name] : "-"}]
      puts $slack_report "$scene $clock_name [worst_slack_of $scene max -path_group $clock_name] $hold"
      puts $path_report "# $scene $clock_name"
      foreach path_end [find_timing_paths -path_delay max -scenes $scene -path_group $clock_name \
          -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $path_report [path_line $path_end]
      }
    }
    foreach {direction option} {from -from to -to} {
      set hold [expr {$with_hold ? [worst_slack_of $scene min $option $srams] : "-"}]
      puts $slack_report "$scene sram_$direction [worst_slack_of $scene max $option $srams] $hold"
    }
  }
  set_mode [lindex $::timing_modes 0]
  close $slack_report
  close $path_report
  puts [exec cat $::reports_dir/${stage}_slack.txt]
}
