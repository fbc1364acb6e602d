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
read_db [setting INPUT_DB $layout_dir/4_route.odb]

# CONSTRAINTS
set ::clock_tree_built 1
set constraints_dir [file dirname $sdc_file]
foreach mode $timing_modes {
  read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

# EXTRACTION
# Each extraction is sign-off's: OpenROAD's extractor with the kit's rules reads the layout's DEF
# in a session of its own. The router's own extractor read about 5% more capacitance than that on
# the same layout (median over the nets), and handed its result to the timer for every scene,
# unscaled. The slow corner takes the capacitance 12% higher and the fast one 12% lower, as the
# sign-off corners do with the same rules. Each stage reads its SPEF files under names of its own
# and defines the scenes again, since reading a SPEF under a name already read keeps the old one.
set parasitics_dir $layout_dir/parasitics
file mkdir $parasitics_dir
set extraction_lefs [concat [list $tech_lef] $cell_lefs]

proc define_scenes {stage} {
  set ::scenes {}
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef ${corner}_$stage
      lappend ::scenes ${mode}_$corner
    }
  }
}

proc extract_corners {stage def_file} {
  set nominal $::parasitics_dir/$stage.spef
  set log $::layout_dir/logs/extract_$stage.log
  if {[catch {exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$nominal EXTRACT_LEFS=$::extraction_lefs \
      EXTRACT_RULES=$::extraction_rules $::extractor -exit -no_splash -threads 1 flow/extract.tcl > $log 2>@1} error]} {
    error "extraction of $stage failed: $error; see $log"
  }
  if {![file exists $nominal] || [file size $nominal] == 0} {
    error "extraction of $stage wrote no SPEF; see $log"
  }
  foreach {corner scale} $::corner_capacitance {
    set scaled $::parasitics_dir/${stage}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF$" $scaled}]} {
      error "$scaled does not carry the capacitance unit $scale PF"
    }
    read_spef -name ${corner}_$stage $scaled
  }
  define_scenes $stage
}

set route_def $parasitics_dir/route.def
write_def $route_def
extract_corners route $route_def
file delete $route_def
source flow/timing_report.tcl

# Worst setup and hold of each scene over all its clocks, also those of shift.
proc write_scene_summary {stage} {
  set report [open $::reports_dir/${stage}_scenes.txt w]
  puts $report "scene worst_setup_ns worst_hold_ns"
  foreach scene $::scenes {
    puts $report "$scene [worst_slack_of $scene max] [worst_slack_of $scene min]"
  }
  close $report
  puts [exec cat $::reports_dir/${stage}_scenes.txt]
}

proc worst_slacks {} {
  set setup INF
  set hold INF
  foreach scene $::scenes {
    set slack [worst_slack_of $scene max]
    if {$slack ne "-" && ([string match *_slow $scene]) && ($setup eq "INF" || $slack < $setup)} {
      set setup $slack
    }
    set slack [worst_slack_of $scene min]
    if {$slack ne "-" && ($hold eq "INF" || $slack < $hold)} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# Slew, capacitance and fanout misses, but for the pads' board side, whose load is the board's,
# with the case analysis and, for the static ports' nets, without it.
proc electrical_misses {stage} {
  with_output_to_variable held {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  lift_static_ports
  with_output_to_variable lifted {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  restore_constraints
  set misses {}
  foreach line [split "$held\n$lifted" "\n"] {
    if {[string match *VIOLATED* $line] && [regexp {^(\S+)} $line -> pin] && ![string match */pad $pin] && \
        $pin ni $misses} {
      lappend misses $pin
    }
  }
  set report [open $::reports_dir/${stage}_electrical.txt w]
  puts $report [join $misses "\n"]
  close $report
  return [llength $misses]
}

write_timing_reports eco_before $scenes 1
write_scene_summary eco_before
write_static_slew route
lassign [worst_slacks] setup_before hold_before
set electrical_before [electrical_misses eco_before]
puts "Extracted before repair: setup $setup_before ns at the slow corner, hold $hold_before ns, $electrical_before slew, capacitance or fanout misses"

# ECO
# Repair runs only where extraction shows a miss. The routed database stays as it is but for the
# cells that repair adds, resizes or moves and their nets, which are rerouted by an incremental
# global route and the detailed router.
set block [ord::get_db_block]
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $electrical_before > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  }

  remove_fillers
  global_route -start_incremental
  # The nets between pads and ports carry the board's load, which no buffer in the core can take.
  set_dont_touch [get_nets -of_objects [get_ports *]]
  if {$electrical_before > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_capacitance_margin
    lift_static_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_capacitance_margin
    restore_constraints
  }
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

  # Cells that kept their master and place are locked while the new ones are legalized.
  set locked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED" && [dict get $places $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      dict set locked $name $inst
    }
  }
  detailed_placement
  dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {![dict exists $locked [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $locked]}] cells added or changed, $rerouted nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
} else {
  puts "ECO: no repair needed"
}

# FILL CELLS
# Filler only, where the ECO left gaps: the kit's decap cells break its Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# PORT PINS
# Signal ports sit on the pad bars, which run from Metal2 to TopMetal2. Their pins move down to
# the top signal layer, since no signal net may reach above it.
set tech [[ord::get_db] getTech]
set top_metal2 [$tech findLayer TopMetal2]
set signal_top [$tech findLayer [lindex [split $routing_layers -] 1]]
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$signal_top getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $signal_top {*}$box
    }
    $bpin setPlacementStatus FIRM
    incr moved_pins
  }
}
puts "Port pins moved to [$signal_top getName]: $moved_pins"

# SUPPLY PINS
# Each supply net gets a block pin on the bar of every pad that brings it in, on TopMetal2 where
# the bond pad lands, so that grid and drop checks feed the nets at the pads.
set supply_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] pin_name net_name
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [$shape getBox]
      if {[$shape getTechLayer] ne $top_metal2 || [$box yMin] != 0 || [$box xMin] == 0} {
        continue
      }
      [$inst getTransform] apply $box
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr supply_pins
    }
  }
}
puts "Supply pins: $supply_pins on the supply pads"

# OUTPUTS
# The database and DEF are written ahead of the last extraction.
write_db [setting OUTPUT_DB $layout_dir/final.odb]
write_def [setting OUTPUT_DEF $layout_dir/final.def]

# TIMING AFTER REPAIR
extract_corners final [setting OUTPUT_DEF $layout_dir/final.def]
write_timing_reports final $scenes 1
write_scene_summary final
lassign [worst_slacks] setup_after hold_after
set electrical_after [electrical_misses final]
puts "Extracted after repair: setup $setup_after ns at the slow corner, hold $hold_after ns, $electrical_after slew, capacitance or fanout misses"
report_clock_skew > $reports_dir/final_skew.txt
write_static_slew final
with_output_to_variable core_clock {
  report_clock_latency -clock core_clk -digits 3
  report_clock_skew -clock core_clk -digits 3
  report_clock_skew -hold -clock core_clk -digits 3
}
set report [open $reports_dir/final_core_clock.txt w]
puts $report $core_clock
close $report
check_antennas -report_file $reports_dir/final_antennas.rpt
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt

# GDS
# The merge, bond pads, seal ring and fill run in KLayout with the kit's cell library.
set def_file [setting OUTPUT_DEF $layout_dir/final.def]
set gds_file [setting OUTPUT_GDS $layout_dir/final.gds]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMax] / double($dbu) - $monitor_side}] \
  [expr {[$core_box xMin] / double($dbu) + $monitor_side}] [expr {[$core_box yMax] / double($dbu)}]]
file delete $gds_file
exec env KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
  klayout -n sg13g2 -zz -r flow/finish_gds.py \
  -rd def_file=$def_file -rd output=$gds_file -rd map_file=$gds_layer_map \
  -rd lef_files=[concat $tech_lef $cell_lefs] -rd gds_files=$cell_gds \
  -rd keepout=$keepout -rd bond_pad_size=$bond_pad_size -rd bond_pad_exit=$bond_pad_exit \
  -rd bond_pad_passivation_inset=$bond_pad_passivation_inset -rd fill_gaps=$fill_gaps -rd threads=$thread_count \
  > $layout_dir/logs/finish_gds.log 2>@1
if {![file exists $gds_file]} {
  error "No GDS written; see $layout_dir/logs/finish_gds.log"
}
puts [exec grep {finish_gds} $layout_dir/logs/finish_gds.log]
