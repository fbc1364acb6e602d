if {[llength $argv] < 5} {
  puts stderr "usage: tclsh tests/liberty_top/compare.tcl TABLE EXPLAINED LAYOUT_COMMIT SLACK_DIR CORNER..."
  exit 2
}
lassign $argv table_file explained_file layout_commit slack_dir
set corners [lrange $argv 4 end]
set limit 0.020

# EXPLAINED DIFFERENCES
# Each line: port or port group, check, lowest and highest difference (model minus flat, ns), cause.
set explained {}
set handle [open $explained_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> pattern check low high cause]
      || ![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
    puts "liberty top: $explained_file line $line_number not understood: $line"
    exit 1
  }
  lappend explained [list $pattern $check $low $high $cause]
}
close $handle

# SLACK LISTS
proc read_slacks {file} {
  if {![file readable $file]} {
    puts "liberty top: cannot read $file"
    exit 1
  }
  set ports [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set words [split [string trim $line]]
    set port [lindex $words 0]
    if {[llength $words] == 2 && [lindex $words 1] eq "none"} {
      dict set ports $port {kind none}
    } elseif {[llength $words] == 3 && [lindex $words 1] eq "clock"} {
      dict set ports $port [list kind clock clocks [split [lindex $words 2] ,]]
    } elseif {[llength $words] == 5 && [lindex $words 1] in {setup hold} && [string is double -strict [lindex $words 4]]} {
      lassign $words port check launch capture slack
      if {![dict exists $ports $port]} {
        dict set ports $port {kind data paths {}}
      }
      dict with ports $port {
        lappend paths [list $check $launch $capture $slack]
      }
    } else {
      puts "liberty top: $file line not understood: $line"
      exit 1
    }
  }
  close $handle
  if {[dict size $ports] == 0} {
    puts "liberty top: $file lists no port"
    exit 1
  }
  return $ports
}

# Worst slack of a check for a data port, or over every path timed against a clock port's clocks.
proc worst {ports port check} {
  set entry [dict get $ports $port]
  set slacks {}
  if {[dict get $entry kind] eq "data"} {
    foreach path [dict get $entry paths] {
      if {[lindex $path 0] eq $check} {
        lappend slacks [lindex $path 3]
      }
    }
  } elseif {[dict get $entry kind] eq "clock"} {
    set clocks [dict get $entry clocks]
    dict for {other other_entry} $ports {
      if {[dict get $other_entry kind] ne "data"} {
        continue
      }
      foreach path [dict get $other_entry paths] {
        lassign $path path_check launch capture slack
        if {$path_check eq $check && ($launch in $clocks || $capture in $clocks)} {
          lappend slacks $slack
        }
      }
    }
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc port_group {port} {
  regsub {\[\d+\]$} $port {[*]} group
  return $group
}

# COMPARISON
set failures {}
set rows {}
set explained_used [dict create]
foreach corner $corners {
  set flat [read_slacks $slack_dir/flat_$corner.txt]
  set model [read_slacks $slack_dir/model_$corner.txt]
  foreach port [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    if {![dict exists $flat $port] || ![dict exists $model $port]} {
      lappend failures "$corner $port: missing on the [expr {[dict exists $flat $port] ? "model" : "flat"}] side"
      continue
    }
    set kind [dict get $flat $port kind]
    if {$kind ne [dict get $model $port kind]} {
      lappend failures "$corner $port: $kind on the flat side, [dict get $model $port kind] on the model side"
      continue
    }
    if {$kind eq "clock" && [dict get $flat $port clocks] ne [dict get $model $port clocks]} {
      lappend failures "$corner $port: clocks [dict get $flat $port clocks] flat, [dict get $model $port clocks] model"
      continue
    }
    foreach check {setup hold} {
      set flat_slack [worst $flat $port $check]
      set model_slack [worst $model $port $check]
      if {$flat_slack eq "" && $model_slack eq ""} {
        lappend rows [list $corner $port $check "" "" "" ""]
        continue
      }
      if {$flat_slack eq "" || $model_slack eq ""} {
        lappend failures "$corner $port $check: timed on the [expr {$flat_slack eq "" ? "model" : "flat"}] side only"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      set cause ""
      if {abs($difference) > $limit} {
        foreach entry $explained {
          lassign $entry pattern entry_check low high entry_cause
          if {($pattern eq $port || $pattern eq [port_group $port]) && $entry_check eq $check && $difference >= $low && $difference <= $high} {
            set cause $entry_cause
            dict set explained_used $entry_cause 1
            break
          }
        }
        if {$cause eq ""} {
          lappend failures [format "%s %s %s: model %.3f, flat %.3f, difference %+.3f ns not explained" \
            $corner $port $check $model_slack $flat_slack $difference]
          set cause "UNEXPLAINED"
        }
      }
      lappend rows [list $corner $port $check $model_slack $flat_slack $difference $cause]
    }
  }
}

# TABLE
# One row per corner, port group and check, with the group's worst model and flat slack and the
# difference of largest size among its ports.
set groups [dict create]
foreach row $rows {
  lassign $row corner port check model_slack flat_slack difference cause
  set key [list $corner [port_group $port] $check]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $model_slack $flat_slack $difference [expr {$cause eq "" ? {} : [list $cause]}]]
    continue
  }
  lassign [dict get $groups $key] group_model group_flat group_difference group_causes
  if {$model_slack ne "" && ($group_model eq "" || $model_slack < $group_model)} {
    set group_model $model_slack
  }
  if {$flat_slack ne "" && ($group_flat eq "" || $flat_slack < $group_flat)} {
    set group_flat $flat_slack
  }
  if {$difference ne "" && ($group_difference eq "" || abs($difference) > abs($group_difference))} {
    set group_difference $difference
  }
  if {$cause ne "" && $cause ni $group_causes} {
    lappend group_causes $cause
  }
  dict set groups $key [list $group_model $group_flat $group_difference $group_causes]
}

set handle [open $table_file w]
puts $handle "Timing model in the test top against the flat layout"
puts $handle "===================================================="
puts $handle ""
puts $handle "Generated by make liberty-top (tests/liberty_top/compare.tcl) from the layout of commit $layout_commit,"
puts $handle "mode func. Slacks in ns, difference is model minus flat, worst port of each group."
puts $handle ""
puts $handle [format "%-6s %-18s %-5s %9s %9s %9s  %s" corner port check model flat diff cause]
dict for {key values} $groups {
  lassign $key corner group check
  lassign $values model_slack flat_slack difference causes
  set numbers {}
  foreach value [list $model_slack $flat_slack $difference] style {%.3f %.3f %+.3f} {
    lappend numbers [if {$value eq ""} {string cat -} {format $style $value}]
  }
  puts $handle [format "%-6s %-18s %-5s %9s %9s %9s  %s" $corner $group $check {*}$numbers [join $causes ,]]
}
close $handle

foreach failure $failures {
  puts "liberty top: $failure"
}
if {[llength $failures] > 0} {
  puts "liberty top: FAIL, [llength $failures] misses over [llength $corners] corners, table in $table_file"
  exit 1
}
puts "liberty top: pass, [llength $rows] port checks over [llength $corners] corners within [expr {$limit * 1000}] ps or explained ([join [dict keys $explained_used] {, }]), table in $table_file"
