source flow/settings.tcl

# INPUTS
# CHECK_DEF names the finished layout. The drop is taken at the typical corner, with every data
# input toggling in a tenth of the core cycles and the supply entering at the pad bars of its own
# supply pads alone, so it is an estimate until the workload's activity is used. IR_LIMIT_PCT may
# tighten the specification's 2.5%. IR_POWER_SCRIPT names a script that takes the place of the
# constraints, wire estimates and activity below, sourced once the layout is read.
set limit_pct [setting IR_LIMIT_PCT 2.5]
set power_script [setting IR_POWER_SCRIPT ""]
set supply_volts 1.2
set activity 0.1
set typical_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set check_nets {VDD VSS}
file mkdir [setting IR_DIR build/layout/ir]
set ir_dir [setting IR_DIR build/layout/ir]

if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach liberty $typical_libs {
    read_liberty $liberty
  }
  read_def $::env(CHECK_DEF)
  if {$power_script eq ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set_power_activity -input -activity $activity
    # The pads drive the board's load from IOVDD, so their own current is left out of the core's.
    set_load 0 [all_outputs]
  }
} message]} {
  puts "ir drop: FAIL the layout could not be read: $message"
  exit 2
}
if {$power_script ne "" && [catch {source $power_script} message]} {
  puts "ir drop: FAIL $power_script did not run: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]

# SOURCES
# One source on the bar of each pad that carries the net, as the bond wire feeds it.
set failures 0
set lines {}
foreach net_name $check_nets {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set sources {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pads $master] || [lindex [dict get $supply_pads $master] 1] ne $net_name} {
      continue
    }
    set pin_name [lindex [dict get $supply_pads $master] 0]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [$shape getBox]
        if {[$shape getTechLayer] eq $top_metal2 && [$box yMin] == 0 && [$box xMin] != 0} {
          [$inst getTransform] apply $box
          lappend sources [format "%.3f, %.3f, 3, %.3f" [expr {[$box xCenter] / double($dbu)}] \
            [expr {[$box yCenter] / double($dbu)}] $volts]
        }
      }
    }
  }
  if {[llength $sources] == 0} {
    puts "ir drop: FAIL no supply pad carries $net_name"
    exit 2
  }
  set source_file $ir_dir/$net_name.vsrc
  set channel [open $source_file w]
  puts $channel [join $sources "\n"]
  close $channel

  # DROP
  if {[catch {
    with_output_to_variable text {
      analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $ir_dir/$net_name.voltage.csv
    }
  } message]} {
    puts "ir drop: FAIL the analysis of $net_name did not run: $message"
    exit 2
  }
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)\s*V} $text -> drop]} {
    puts "ir drop: FAIL no worst drop in the report of $net_name"
    exit 2
  }
  set percent [expr {100.0 * $drop / $supply_volts}]
  if {$percent > $limit_pct} {
    incr failures
  }
  lappend lines [format "%s %.1f mV (%.2f%%) from %d pads" $net_name [expr {1000 * $drop}] $percent [llength $sources]]
}

# VERDICT
if {$power_script eq ""} {
  puts "power at the typical corner, activity $activity:"
} else {
  puts "power at the typical corner, activity from $power_script:"
}
report_power
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "ir drop: $verdict [join $lines {, }], against $limit_pct%"
exit [expr {$failures > 0 ? 1 : 0}]
