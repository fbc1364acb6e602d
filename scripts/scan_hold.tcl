source flow/settings.tcl
set_thread_count $thread_count

# TECHNOLOGY, CELLS AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty [concat $slow_libs $fast_libs] {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# SHIFT MODE
# Shift is timed with the built tree at both corners, with wires estimated from the placement and
# clock wires on the estimate that the tree was built with.
set ::clock_tree_built 1
read_sdc -mode shift [file join [file dirname $sdc_file] shift.sdc]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_wire_estimates
lassign $clock_wire_estimate resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
puts "Wire estimates: clock $resistance kohm/um, $capacitance pF/um from the tree stage's settings"
estimate_parasitics -placement

set block [ord::get_db_block]
set buffer_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set gate_masters {sg13g2_*gcp_*}

# The cell that drives a net, traced back through buffers and inverters, and through clock gates
# too where asked.
proc source_of {net through_gates} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach pattern $::buffer_masters {
      if {[string match $pattern $master]} {
        set input A
      }
    }
    if {$through_gates} {
      foreach pattern $::gate_masters {
        if {[string match $pattern $master]} {
          set input CLK
        }
      }
    }
    if {$input eq ""} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list "" ""]
}

proc clock_pin_of {inst} {
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc branch_of {inst} {
  lassign [source_of [[clock_pin_of $inst] getNet] 0] cell pin
  return [expr {$cell eq "" ? "" : "[$cell getName]/$pin"}]
}

proc tree_of {inst} {
  lassign [source_of [[clock_pin_of $inst] getNet] 1] cell pin
  return [expr {$cell eq "" ? "" : "[$cell getName]/$pin"}]
}

# CLOCK TREE
# Without a built tree the clocks are ideal and every link would pass.
set buffered_clocks 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      incr buffered_clocks
    }
  }
}
if {$buffered_clocks == 0} {
  puts "scan hold: FAIL, $::env(DATABASE) has no clock tree"
  exit 1
}

# SHIFT LINKS
# Each scan data pin, and each lockup latch's data pin, is one link, classed by where its data
# comes from: the same clock branch, another gated branch of the same tree, a lockup latch, a
# flop into a lockup latch, or a scan input pad.
set link_kind [dict create]
set link_pins {}
set unknown_links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set pin SCD
  } elseif {[string match sg13g2_dllrq* $master]} {
    set pin D
  } else {
    continue
  }
  set launch [lindex [source_of [[$inst findITerm $pin] getNet] 0] 0]
  if {$launch eq ""} {
    incr unknown_links
    continue
  }
  set launch_master [[$launch getMaster] getName]
  if {[[$launch getMaster] isPad]} {
    set kind scan_input
  } elseif {[string match sg13g2_dllrq* $master]} {
    set kind into_lockup
  } elseif {[string match sg13g2_dllrq* $launch_master]} {
    set kind from_lockup
  } elseif {![string match sg13g2_sdf* $launch_master]} {
    incr unknown_links
    continue
  } elseif {[branch_of $launch] eq [branch_of $inst]} {
    set kind same_branch
  } elseif {[tree_of $launch] eq [tree_of $inst]} {
    set kind gated_branches
  } else {
    set kind across_trees
  }
  # The timer names pins without the escapes of the database's names.
  lappend link_pins "[$inst getName]/$pin"
  dict set link_kind [string map {\\ ""} "[$inst getName]/$pin"] $kind
}

# HOLD SLACK
set kinds {scan_input same_branch gated_branches across_trees into_lockup from_lockup}
set report [open $reports_dir/scan_hold.txt w]
puts $report "scene kind links worst_hold_ns below_margin below_zero"
set violations 0
set untimed 0
foreach scene {shift_slow shift_fast} {
  set slack [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -to [get_pins $link_pins] \
      -group_path_count [llength $link_pins] -endpoint_path_count 1] {
    dict set slack [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  foreach kind $kinds {
    set count 0
    set worst ""
    set below_margin 0
    set below_zero 0
    dict for {pin pin_kind} $link_kind {
      if {$pin_kind ne $kind} {
        continue
      }
      incr count
      if {![dict exists $slack $pin]} {
        incr untimed
        continue
      }
      set value [dict get $slack $pin]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
      incr below_margin [expr {$value < $hold_margin}]
      incr below_zero [expr {$value < 0}]
    }
    if {$count > 0} {
      puts $report [format "%-10s %-14s %5d %8s %5d %5d" $scene $kind $count \
        [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $below_margin $below_zero]
    }
    incr violations $below_zero
  }
}
close $report
puts [exec cat $reports_dir/scan_hold.txt]

# VERDICT
# Scan input pads take the tester's hold budget, which the constraints give; a link that cannot
# be traced fails.
if {$unknown_links > 0} {
  puts "scan hold: FAIL, $unknown_links scan data pins traced to no flop, latch or pad"
  exit 1
}
if {$untimed > 0} {
  puts "scan hold: FAIL, $untimed shift links without a hold check"
  exit 1
}
if {$violations > 0} {
  puts "scan hold: FAIL, $violations shift links below zero hold slack"
  exit 1
}
puts "scan hold: PASS, [dict size $link_kind] shift links at or above zero hold slack at both corners"
