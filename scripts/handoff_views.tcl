# INPUTS
source flow/settings.tcl
set_thread_count $thread_count

foreach name {DATABASE HANDOFF_DIR LIBERTY BOND_PADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set handoff_dir $::env(HANDOFF_DIR)

proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path was not written or is empty"
  }
  puts "written: $path [file size $path] bytes"
}

# CELLS AND LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# The simulation netlist leaves out the fill, I/O filler and corner cells, which hold no logic.
file mkdir $handoff_dir/netlist
write_verilog -include_pwr_gnd $handoff_dir/netlist/${design_top}_lvs.v
check_written $handoff_dir/netlist/${design_top}_lvs.v
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master] || $master eq "sg13g2_Corner"} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/netlist/${design_top}.v
check_written $handoff_dir/netlist/${design_top}.v
foreach master $physical_only {
  if {![catch {exec grep -m 1 -w $master $handoff_dir/netlist/${design_top}.v}]} {
    error "simulation netlist still holds $master"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
file mkdir $handoff_dir/sdc
foreach mode $timing_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  write_sdc -mode $mode $handoff_dir/sdc/$mode.sdc
  check_written $handoff_dir/sdc/$mode.sdc
  if {[catch {exec grep -c {^create_clock} $handoff_dir/sdc/$mode.sdc}]} {
    error "$handoff_dir/sdc/$mode.sdc holds no clock"
  }
}

# PINS ON THE BOND PADS
# The database ends at the pad bars, and the bond pads are drawn only into the GDS by the finish
# stage, a square of bond_pad_size outside each pad cell's edge beyond bond_pad_exit. The abstract
# takes the passivation opening of the GDS nearest that place as the TopMetal2 pin of the pad's net.
set openings {}
set listing [open $::env(BOND_PADS)]
while {[gets $listing line] >= 0} {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    error "cannot read the bond pad line '$line' of $::env(BOND_PADS)"
  }
  lappend openings [lmap value $line {expr {round($value * $dbu)}}]
}
close $listing

set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set pad_pins [dict create]
set used_openings {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  if {[dict exists $supply_pads [$master getName]]} {
    set net_name [lindex [dict get $supply_pads [$master getName]] 1]
  } else {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pad [$inst getName] has no net on its pad pin"
    }
    set net_name [[$iterm getNet] getName]
  }
  set point_x [expr {[$master getWidth] / 2}]
  set point_y [expr {-round(($bond_pad_exit + $bond_pad_size / 2) * $dbu)}]
  set point [odb::Rect $point_x $point_y $point_x $point_y]
  [$inst getTransform] apply $point
  set matches {}
  foreach opening $openings {
    lassign $opening x1 y1 x2 y2
    if {hypot(($x1 + $x2) / 2.0 - [$point xMin], ($y1 + $y2) / 2.0 - [$point yMin]) < $bond_pad_size * $dbu / 4} {
      lappend matches $opening
    }
  }
  if {[llength $matches] != 1} {
    error "pad [$inst getName] has [llength $matches] bond pads in the GDS near its edge"
  }
  lappend used_openings [lindex $matches 0]
  dict lappend pad_pins $net_name [lindex $matches 0]
}
if {[llength [lsort -unique $used_openings]] != [llength $openings]} {
  error "the GDS has [llength $openings] bond pads for [llength [lsort -unique $used_openings]] pads"
}

dict for {net_name boxes} $pad_pins {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "net $net_name of a pad has no port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 {*}$box
    $bpin setPlacementStatus FIRM
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $pad_pins [$bterm getName]]} {
    error "port [$bterm getName] has no pad"
  }
}

# ABSTRACT
file mkdir $handoff_dir/lef
set lef_file $handoff_dir/lef/${design_top}.lef
write_abstract_lef $lef_file
check_written $lef_file
source scripts/handoff_antenna.tcl

# Every pad must stand in the abstract as one port of its pin, on its bond pad.
set lef [open $lef_file]
set pin_ports [dict create]
set pin_name ""
set pin_layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    dict set pin_ports $pin_name {}
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name ""
  } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
  } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend pin_ports $pin_name [list $pin_layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
}
close $lef
set pad_count 0
dict for {net_name boxes} $pad_pins {
  if {![dict exists $pin_ports $net_name]} {
    error "abstract has no pin $net_name"
  }
  set written [dict get $pin_ports $net_name]
  foreach box $boxes {
    if {[lsearch -exact $written [list TopMetal2 $box]] < 0} {
      error "abstract pin $net_name has no port on the bond pad at [lmap value $box {expr {$value / double($dbu)}}]"
    }
    incr pad_count
  }
  if {[llength $written] != [llength $boxes]} {
    error "abstract pin $net_name has [llength $written] ports for [llength $boxes] pads"
  }
}
if {[dict size $pin_ports] != [dict size $pad_pins]} {
  error "abstract has [dict size $pin_ports] pins for [dict size $pad_pins] pad nets"
}
puts "abstract: [dict size $pin_ports] pins, $pad_count bond pads"
