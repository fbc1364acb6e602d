# Corner-free views of the finished layout: the abstract with its pins on the bond pads, the
# netlists for LVS and simulation, and each mode's constraints as the timer reads them.
source flow/settings.tcl
set_thread_count $thread_count

foreach name {DATABASE HANDOFF_DIR LIBERTY} {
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
# The database ends at the pad bars. The bond pads are drawn into the GDS by the finish stage, a
# square of bond_pad_size outside each pad cell's edge beyond bond_pad_exit, so the abstract takes
# that square on TopMetal2 as the pin of the pad's port or supply net.
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set pad_pins [dict create]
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
  set half_width [expr {[$master getWidth] / 2}]
  set half_pad [expr {round($bond_pad_size * $dbu / 2)}]
  set inner [expr {-round($bond_pad_exit * $dbu)}]
  set outer [expr {$inner - round($bond_pad_size * $dbu)}]
  set box [odb::Rect [expr {$half_width - $half_pad}] $outer [expr {$half_width + $half_pad}] $inner]
  [$inst getTransform] apply $box
  dict lappend pad_pins $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
