source flow/settings.tcl
set_thread_count $thread_count
file mkdir $reports_dir
file mkdir $layout_dir/logs

# TECHNOLOGY, CELLS AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty [concat $slow_libs $fast_libs] {
  read_liberty $liberty
}
read_db [setting INPUT_DB build/layout/final.odb]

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
# As in the finish stage: sign-off's extractor on the layout's DEF in a session of its own, the
# slow corner at 12% more capacitance and the fast one at 12% less, and the scenes defined again
# for each SPEF read.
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

source flow/timing_report.tcl

# TIMING
# Worst setup and hold of each scene over all its clocks, kept for the table of the change.
proc scene_summary {stage} {
  set summary [dict create]
  set report [open $::reports_dir/${stage}_scenes.txt w]
  puts $report "scene worst_setup_ns worst_hold_ns"
  foreach scene $::scenes {
    set setup [worst_slack_of $scene max]
    set hold [worst_slack_of $scene min]
    dict set summary $scene [list $setup $hold]
    puts $report "$scene $setup $hold"
  }
  close $report
  puts [exec cat $::reports_dir/${stage}_scenes.txt]
  return $summary
}

# Slew, capacitance and fanout misses but for the pads' board side, with the case analysis and,
# for the static ports' nets, without it.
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

# TIMING OF THE BASE
set block [ord::get_db_block]
set base_def $parasitics_dir/base.def
write_def $base_def
extract_corners base $base_def
file delete $base_def
write_timing_reports base $scenes 1
set base_timing [scene_summary base]
set base_electrical [electrical_misses base]
puts "Base layout: $base_electrical slew, capacitance or fanout misses"

# SNAPSHOT
# Every cell's master and place and every pin's net, to prove afterwards that the change touched
# the planned pins alone.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc pin_state {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [pin_state]

# NETS BY NAME
proc find_net {name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# The net of a register's output, checked to be driven by that register.
proc register_net {name} {
  set net [find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_register [$driver getInst]] ||
      [string first "$name\$" [string map {\\ {}} [[$driver getInst] getName]]] != 0} {
    error "net $name is not driven by its register"
  }
  return $net
}

proc register_of {net} {
  return [[$net getFirstOutput] getInst]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A load that serves the scan chain alone: a scan data pin, or a buffer whose loads all do.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# Spares are found by name and master. A spare is free while every input sits on a tie net of its
# cluster and its output drives nothing.
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  set tied 0
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set free 0
      } else {
        set tied 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  incr spare_count
  if {$free && $tied} {
    dict lappend spares $master $inst
  }
}
puts "Spares: $spare_count, free by kind: [join [lmap {master insts} $spares {string cat $master=[llength $insts]}] {, }]"

proc cluster_of {inst} {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    return $number
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [[[[$iterm getNet] getFirstOutput] getInst] getName]
    }
  }
  return "-"
}

# GATES OF THE CHANGE
# Each gate takes the free spare of its kind nearest to the centre of the pins that it joins:
# the drivers of its inputs and, for a last gate, the loads that it takes over. Gates are made
# in order of their inputs, so that a gate that reads another gate sees where that one went.
set gates {}
set planned_pins {}
set held_nets {}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend ::held_nets $touched
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::planned_pins [pin_name $iterm]
}

# $label: name of the gate's output net; $inputs: pin and net pairs; $loads: input pins that
# move onto the output.
proc add_gate {label kind inputs {loads {}}} {
  set master sg13g2_$kind
  set points {}
  foreach {pin net} $inputs {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$label: input net [$net getName] has no driver"
    }
    lappend points [center [$driver getInst]]
  }
  foreach load $loads {
    lappend points [center [$load getInst]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }

  if {![dict exists $::spares $master] || [llength [dict get $::spares $master]] == 0} {
    error "$label: no free spare $master left"
  }
  set best ""
  set best_distance 0
  foreach spare [dict get $::spares $master] {
    lassign [center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set ::spares $master [lsearch -all -inline -exact -not [dict get $::spares $master] $best]

  set output [odb::dbNet_create $::block $label]
  $output setSigType SIGNAL
  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$label: $master has no pin $pin"
    }
    reconnect $iterm $net
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm $output
    }
  }
  foreach load $loads {
    reconnect $load $output
  }
  set dbu [$::block getDbUnitsPerMicron]
  lappend ::gates [list $label $kind [$best getName] [cluster_of $best] \
    [format %.1f [expr {$best_distance / double($dbu)}]] [llength $loads]]
  return $output
}

# The incremental global route follows every connection made from here on.
global_route -start_incremental

# TRUNCATED COUNTERS
# Each link's truncated event is held low while all 16 bits of its counter are one, so the
# counter stops at 0xFFFF. The event register's scan load stays on the register; every other load
# takes the gated event. The clear decodes the address alone and still wins over the event.
# The gates fit the mix of one cluster. A spare input that is not named below stays on the
# cluster's tie-low net, which makes a mux2 an AND, an o21ai a NAND and a nor2 an inverter.
#   low    = bits 0 to 10 all one (NAND groups into a nor4)
#   high   = bits 11 to 15 all one
#   gated  = NOT((low AND high) OR NOT event)
set links 6
for {set link 0} {$link < $links} {incr link} {
  set event [register_net u_core.u_csr.truncated_event\[$link\]]
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register_net u_core.u_csr.link_count\[$link\]\[3\]\[$bit\]]
  }
  set loads {}
  foreach iterm [$event getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "truncated_event\[$link\] has no functional load"
  }
  set prefix eco_truncated_$link
  lassign $bits b0 b1 b2 b3 b4 b5 b6 b7 b8 b9 b10 b11 b12 b13 b14 b15
  set group0 [add_gate ${prefix}_ones_0_3_n nand4_1 [list A $b0 B $b1 C $b2 D $b3]]
  set group1 [add_gate ${prefix}_ones_4_6_n nand3_1 [list A $b4 B $b5 C $b6]]
  set group2 [add_gate ${prefix}_ones_7_8_n nand2_1 [list A $b7 B $b8]]
  set group3 [add_gate ${prefix}_ones_9_10_n nand2_1 [list A $b9 B $b10]]
  set low [add_gate ${prefix}_ones_0_10 nor4_1 [list A $group0 B $group1 C $group2 D $group3]]
  set pair [add_gate ${prefix}_ones_11_12 mux2_1 [list A1 $b11 S $b12]]
  set pair_n [add_gate ${prefix}_ones_11_12_n nor2_1 [list A $pair]]
  set middle_n [add_gate ${prefix}_ones_13_14_n o21ai_1 [list A1 $b13 B1 $b14]]
  set top_n [add_gate ${prefix}_bit_15_n inv_1 [list A $b15]]
  set high [add_gate ${prefix}_ones_11_15 nor3_1 [list A $pair_n B $middle_n C $top_n]]
  set event_n [add_gate ${prefix}_event_n inv_1 [list A $event]]
  add_gate ${prefix}_event a21oi_1 [list A1 $low A2 $high B1 $event_n] $loads
}

# ID REVISION
# A read of address 0 loads 0x48435302 in place of 0x48435301: bit 0 reads 0 and bit 1 reads 1.
# Both answer bits take a select in front of their register's D pin, set only by that read, which
# is the access (synchronized request against answer toggle) without a write, at a request address
# of zero on all seven bits. Bit 0 selects its spare's tied-low input, bit 1 the select itself.
set answer_toggle [register_net u_core.u_csr.answer_toggle]
set request_sync [[[register_of $answer_toggle] findITerm D] getNet]
set request_write [register_net u_core.u_spi_slave.request_write]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [register_net u_core.u_spi_slave.request_address\[$bit\]]
}
set access [add_gate eco_id_access xor2_1 [list A $request_sync B $answer_toggle]]
set zero_low [add_gate eco_id_address_zero_0_3 nor4_1 [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 3]]]
set zero_high [add_gate eco_id_address_zero_4_6 nor3_1 [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6]]]
set read_n [add_gate eco_id_read_n nand3_1 [list A $access B $zero_low C $zero_high]]
set read [add_gate eco_id_read nor2_1 [list A $read_n B $request_write]]
foreach bit {0 1} {
  set register [register_of [register_net u_core.u_csr.answer_data\[$bit\]]]
  set d_pin [$register findITerm D]
  set inputs [list A0 [$d_pin getNet] S $read]
  if {$bit == 1} {
    lappend inputs A1 $read
  }
  add_gate eco_id_bit_$bit mux2_1 $inputs [list $d_pin]
}

foreach net $held_nets {
  $net setDoNotTouch 1
}

# CHECK OF THE CHANGE
# No cell may be added, removed, moved or resized, and only the planned pins may change net.
set faults {}
proc check_cells {when} {
  set faults {}
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    lappend names $name
    if {![dict exists $::cells_before $name]} {
      lappend faults "$when: cell $name added"
    } elseif {[dict get $::cells_before $name] ne [cell_state $inst]} {
      lappend faults "$when: cell $name changed from [dict get $::cells_before $name] to [cell_state $inst]"
    }
  }
  if {[llength $names] != [dict size $::cells_before]} {
    lappend faults "$when: [dict size $::cells_before] cells before, [llength $names] now"
  }
  return $faults
}
lappend faults {*}[check_cells "after the change"]

set pins_after [pin_state]
set touched_nets {}
set changed_pins 0
dict for {pin net} $pins_after {
  set before [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
  if {$before eq $net} {
    continue
  }
  incr changed_pins
  if {$pin ni $planned_pins} {
    lappend faults "pin $pin moved from net '$before' to '$net' outside the plan"
  }
  foreach name [list $before $net] {
    if {$name ne "" && $name ni $touched_nets} {
      lappend touched_nets $name
    }
  }
}
foreach pin $planned_pins {
  if {[dict get $pins_after $pin] eq [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]} {
    lappend faults "planned pin $pin kept its net"
  }
}
puts "ECO: [llength $gates] spares used, $changed_pins pins changed net, [llength $touched_nets] nets touched"

# SPARES USED
set report [open $reports_dir/eco_spares.txt w]
puts $report "net kind spare cluster distance_um loads_taken"
foreach gate $gates {
  puts $report [join $gate " "]
}
close $report
puts [exec cat $reports_dir/eco_spares.txt]
set kinds [dict create]
set clusters [dict create]
foreach gate $gates {
  lassign $gate label kind spare cluster
  dict incr kinds $kind
  dict lappend clusters $cluster $kind
}
puts "Spares used by kind: [join [lmap {kind count} $kinds {string cat $kind=$count}] {, }]"
dict for {cluster used} $clusters {
  puts "Spares used in cluster $cluster: [join $used {, }]"
}

# REROUTE
# Exactly the touched nets lose their wires and are routed again; fill and every cell stay.
set rerouted {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set report [open $reports_dir/eco_rerouted.txt w]
puts $report [join [lsort $rerouted] "\n"]
close $report
puts "ECO: [llength $rerouted] nets rerouted, listed in $reports_dir/eco_rerouted.txt"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
lappend faults {*}[check_cells "after routing"]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net $name was not routed"
  }
}

# OUTPUTS
write_db [setting OUTPUT_DB $layout_dir/final.odb]
write_def [setting OUTPUT_DEF $layout_dir/final.def]

# TIMING AFTER THE CHANGE
extract_corners final [setting OUTPUT_DEF $layout_dir/final.def]
write_timing_reports final $scenes 1
set eco_timing [scene_summary final]
set eco_electrical [electrical_misses final]
set report [open $reports_dir/eco_timing.txt w]
puts $report "scene base_setup_ns eco_setup_ns base_hold_ns eco_hold_ns"
foreach scene $scenes {
  lassign [dict get $base_timing $scene] base_setup base_hold
  lassign [dict get $eco_timing $scene] eco_setup eco_hold
  puts $report "$scene $base_setup $eco_setup $base_hold $eco_hold"
  foreach slack [list $eco_setup $eco_hold] {
    if {$slack ne "-" && $slack < 0} {
      lappend faults "$scene misses timing after the change ($eco_setup ns setup, $eco_hold ns hold)"
      break
    }
  }
}
puts $report "electrical_misses $base_electrical $eco_electrical"
close $report
puts [exec cat $reports_dir/eco_timing.txt]
if {$eco_electrical > $base_electrical} {
  lappend faults "slew, capacitance or fanout misses rose from $base_electrical to $eco_electrical"
}
report_clock_skew > $reports_dir/final_skew.txt
check_antennas -report_file $reports_dir/final_antennas.rpt
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
foreach drc [list $reports_dir/eco_drc.rpt $reports_dir/final_drc.rpt $reports_dir/final_antennas.rpt] {
  if {[file exists $drc] && [file size $drc] > 0} {
    lappend faults "[file tail $drc] is not empty"
  }
}

# GDS
# The same merge, bond pads, seal ring and fill as the finish stage.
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
  > $layout_dir/logs/eco_gds.log 2>@1
if {![file exists $gds_file]} {
  error "No GDS written; see $layout_dir/logs/eco_gds.log"
}
puts [exec grep {finish_gds} $layout_dir/logs/eco_gds.log]

# VERDICT
if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  error "ECO: [llength $faults] faults"
}
puts "ECO: passed"
