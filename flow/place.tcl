source flow/settings.tcl
set_thread_count $thread_count
set ::env(REPORTS_DIR) $reports_dir
file mkdir $reports_dir

# TECHNOLOGY, CELLS AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty $slow_libs {
  read_liberty $liberty
}
read_db [setting INPUT_DB $layout_dir/1_floorplan.odb]

# CONSTRAINTS
# Each mode reads its own file from the folder of the functional one, and each is timed at the
# slow corner in a scene of its own.
set constraints_dir [file dirname $sdc_file]
foreach mode $timing_modes {
  read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# TIE CELLS
# Every tied input gets a tie cell of its own beside it, most of them at the SRAMs' pins.
foreach tie_port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation $tie_separation $tie_port
}

# SRAM PIN REGISTERS
# A read leaves 0.7 ns after the SRAM's clock-to-output, so each capture register stands in the
# channel row next to its data pin, and so do the registers that drive only that SRAM. They are
# placed first, held through global placement and legal from the start.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_registers {}

proc is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# The pin registers of one SRAM, capture registers first, each with the x of its pin.
proc sram_registers {sram} {
  set capture {}
  set launch {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set loads [lsearch -all -inline -not [$net getITerms] $iterm]
      if {[llength $loads] == 1 && [is_flop [[lindex $loads 0] getInst]]} {
        lappend capture [list [[lindex $loads 0] getInst] $pin_x]
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_flop [$driver getInst]]} {
        continue
      }
      set only_this_sram 1
      foreach load [$net getITerms] {
        if {$load ne $driver && [$load getInst] ne $sram} {
          set only_this_sram 0
        }
      }
      if {$only_this_sram} {
        lappend launch [list [$driver getInst] $pin_x]
      }
    }
  }
  return [list $capture $launch]
}

# Rows of the channel that the SRAM's pins face, nearest first.
proc facing_rows {sram} {
  set box [$sram getBBox]
  set pins_up [expr {[$sram getOrient] eq "MX"}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_up && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    } elseif {!$pins_up && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
}

set row_end [dict create]
set shift_limit [expr {round($pin_register_shift * $dbu)}]

# The first free place in the facing rows within the shift limit of the pin, nearest row first.
proc place_at_pin {flop pin_x rows} {
  set width [[$flop getMaster] getWidth]
  foreach row $rows {
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set x [expr {$pin_x - $width / 2}]
    if {[dict exists $::row_end $row]} {
      set x [expr {max($x, [dict get $::row_end $row])}]
    }
    set x [expr {max($x, [$row_box xMin])}]
    set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
    if {$x + $width > [$row_box xMax] || abs($x + $width / 2 - $pin_x) > $::shift_limit} {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    dict set ::row_end $row [expr {$x + $width}]
    lappend ::pin_registers $flop
    return 1
  }
  return 0
}

# Each macro's BIST fail register compares that macro's read data, whose capture registers stand
# in the channel, so it goes among them. Left free, it sat with the BIST controller, and the
# compare path ran from the register file to the channel and back to the controller: release
# 1.2's worst setup path, with 3.2 mm of wire.
proc fail_register {sram} {
  set name [$sram getName]
  if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set macro $bank
  } elseif {[regexp {gen_sort_buffer\\?\[(\d+)\\?\]} $name -> buffer]} {
    set macro [expr {8 + $buffer}]
  } else {
    error "Macro $name is neither a frame bank nor a sort buffer"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.u_mbist\.fail\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $macro
        && [is_flop $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro $name has [llength $found] BIST fail registers, not one"
  }
  return [lindex $found 0]
}

set fail_registers 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set rows [facing_rows $sram]
  lassign [sram_registers $sram] capture launch
  foreach group [list $capture $launch] {
    foreach entry [lsort -integer -index 1 $group] {
      lassign $entry flop pin_x
      if {[lsearch -exact $pin_registers $flop] < 0} {
        place_at_pin $flop $pin_x $rows
      }
    }
  }
  set capture_x [lmap entry $capture {lindex $entry 1}]
  set middle [expr {round(([tcl::mathfunc::min {*}$capture_x] + [tcl::mathfunc::max {*}$capture_x]) / 2.0)}]
  incr fail_registers [place_at_pin [fail_register $sram] $middle $rows]
}
puts "BIST fail registers: $fail_registers placed among their macros' capture registers"
puts "SRAM pin registers: [llength $pin_registers] placed at their pins"

# SRAM BROADCAST TREES
# The BIST controller's data, address and control nets reach the same pins of every SRAM, some
# 2 mm apart. Left to the timing-driven placement's repair, the data net became a chain of twelve
# buffers from SRAM to SRAM, which the route stage's diodes pushed over the fanout limit and the
# finish stage's repair then split further. Each net that reaches several SRAMs gets a tree
# instead, planned from the fixed SRAM pins by halving the widest side of each group until its
# load fits one buffer, level by level up to the driver. An SRAM pin counts as two loads, for its
# diode.
proc pin_centre {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Groups of {pin x y weight} with a total weight of at most limit each.
proc split_group {members limit} {
  set total 0
  foreach member $members {
    incr total [lindex $member 3]
  }
  if {$total <= $limit || [llength $members] < 2} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half 0
  set cut 0
  while {$cut < [llength $sorted] - 1 && 2 * ($half + [lindex $sorted $cut 3]) <= $total} {
    incr half [lindex $sorted $cut 3]
    incr cut
  }
  set cut [expr {max($cut, 1)}]
  return [concat [split_group [lrange $sorted 0 $cut-1] $limit] [split_group [lrange $sorted $cut end] $limit]]
}

set broadcast_nets 0
set broadcast_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set srams {}
  set sram_pins {}
  set other_loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        set clocked 1
      }
      lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$inst getName] ni $srams} {
        lappend srams [$inst getName]
      }
    } else {
      incr other_loads
    }
  }
  set driver [$net getFirstOutput]
  if {[llength $srams] < 2 || $clocked || $driver eq "NULL"} {
    continue
  }

  set members [lmap name $sram_pins {
    concat [list $name] [pin_centre [get_pins $name]] $broadcast_sram_weight
  }]
  while {1} {
    set load [expr {$other_loads}]
    foreach member $members {
      incr load [lindex $member 3]
    }
    if {$load <= $broadcast_fanout} {
      break
    }
    set groups [split_group $members $broadcast_fanout]
    if {[llength $groups] >= [llength $members]} {
      break
    }
    set members {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend members [lindex $group 0]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $broadcast_buffer -load_pins [get_pins [lmap member $group {lindex $member 0}]] \
        -location [list $x $y] -buffer_name sram_broadcast -net_name sram_broadcast]
      lappend members [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]] $x $y 1]
      lappend broadcast_cells $buffer
    }
  }
  incr broadcast_nets
}
puts "SRAM broadcast trees: [llength $broadcast_cells] buffers on $broadcast_nets nets"

# The timing-driven placement's own repair takes out buffers that it did not place, so the trees
# are held until it is done.
set_dont_touch $broadcast_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  global_placement -incremental -timing_driven -density $place_density
} else {
  puts "Note: flow/scan_stitch.tcl is not there yet, so the chains stay unstitched"
}
foreach flop $pin_registers {
  $flop setPlacementStatus PLACED
}

# CLOCK GATES
# Global placement pulls a gate towards the logic of its enable, a median 130 um from its flops on
# the first 1.3 layout and up to 470 um, and the tree below it then spans the distance on the
# gated clock. Each gate goes to the middle of its flops, and the enable takes the distance.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master || [$inst isDoNotTouch]} {
    continue
  }
  set gated [$inst findITerm GCLK]
  set net [$gated getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {$load ne $gated} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  incr moved_gates
}
puts "Clock gates: $moved_gates placed in the middle of their flops"

# TIE SHARING
# The tie cells beside each flop's unused reset (about 11,000) took 6% of the cell area. Once global
# placement has put the flops in place, neighbouring inputs in one square of the grid share a tie
# cell, a few to a tie to leave room for a diode under the fanout limit. SRAM pins keep their own.
set shared_ties 0
set removed_ties 0
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $output]
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set load [lindex $loads 0]
    lassign [[$load getInst] getLocation] x y
    dict lappend squares "[expr {int($x / ($tie_share_square * $dbu))}],[expr {int($y / ($tie_share_square * $dbu))}]" \
      [list $inst $net $load $x $y]
  }
  dict for {square members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $tie_share_fanout} {
      set group [lrange $members $first [expr {$first + $tie_share_fanout - 1}]]
      lassign [lindex $group 0] kept_inst kept_net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member inst net load x y
        incr sum_x $x
        incr sum_y $y
        if {$inst ne $kept_inst} {
          $load disconnect
          $load connect $kept_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed_ties
        }
      }
      $kept_inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr shared_ties
    }
  }
}
puts "Tie sharing: $shared_ties tie cells serve the flops' tied inputs, $removed_ties removed"
source flow/spares.tcl

# ELECTRICAL REPAIR
# The static ports' nets are repaired in a second pass with their case analysis lifted.
unset_dont_touch $broadcast_cells
estimate_parasitics -placement
repair_design
# Case analysis holds the static nets, and a held net gets no wire estimate, so they are estimated
# again once it is lifted.
lift_static_ports
estimate_parasitics -placement
repair_design
restore_constraints

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# TIMING
estimate_parasitics -placement
source flow/timing_report.tcl
write_timing_reports place [lmap mode $timing_modes {string cat $mode _slow}] 0
write_static_slew place 1

set timing_report $reports_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_design_area >> $timing_report

# OUTPUTS
write_db [setting OUTPUT_DB $layout_dir/2_place.odb]
write_def [setting OUTPUT_DEF $layout_dir/2_place.def]
