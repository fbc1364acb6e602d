proc spice_value {text} {
  set scale {f 1e-15 p 1e-12 n 1e-9 u 1e-6 m 1e-3}
  if {[regexp {^([-+0-9.eE]+)([fpnum]?)$} $text -> number suffix] && [string is double -strict $number]} {
    return [expr {$number * ($suffix eq "" ? 1.0 : [dict get $scale $suffix])}]
  }
  error "cannot read the value '$text' of the pad netlist"
}

# KIT CELL PINS
# The cell and macro LEFs carry the areas, which the database holds per master terminal.
proc lef_areas {mterm} {
  set gate 0.0
  set diff 0.0
  if {[$mterm hasDefaultAntennaModel]} {
    foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
      set gate [expr {$gate + [lindex $entry 0]}]
    }
  }
  foreach entry [$mterm getDiffArea] {
    set diff [expr {$diff + [lindex $entry 0]}]
  }
  return [list $gate $diff]
}

# PAD NETLIST
# The kit's pad LEF gives no antenna area on any pin, so the pad pins are measured in the kit's
# pad netlist. It is flattened below the pad cell and the pin's node followed through the resistors,
# which are poly and conduct while the metal is etched. Diodes on the node count as diffusion and
# MOS gates on it as gate area. The netlist gives no drain areas, so the output drivers' drains on
# the pad node are not counted, which leaves the diffusion on the low side.
set pad_netlist $kit_ref/sg13g2_io/cdl/sg13g2_io.cdl
set subcircuits [dict create]
set handle [open $pad_netlist]
set lines {}
while {[gets $handle line] >= 0} {
  if {[string match +* $line] && [llength $lines] > 0} {
    lset lines end "[lindex $lines end] [string range $line 1 end]"
  } else {
    lappend lines $line
  }
}
close $handle
set current ""
foreach line $lines {
  set words [regexp -all -inline {\S+} [string tolower $line]]
  if {[llength $words] == 0 || [string match {\**} [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq ".subckt"} {
    set current [lindex $words 1]
    dict set subcircuits $current ports [lrange $words 2 end]
    dict set subcircuits $current devices {}
  } elseif {[lindex $words 0] eq ".ends"} {
    set current ""
  } elseif {$current ne "" && ![string match .* [lindex $words 0]]} {
    dict with subcircuits $current {
      lappend devices $words
    }
  }
}

# A subcircuit's node in the flat netlist is its port's node, a global or a local name.
proc flat_node {path mapping node} {
  if {[dict exists $mapping $node]} {
    return [dict get $mapping $node]
  }
  if {[string match *! $node]} {
    return $node
  }
  return $path$node
}

proc flatten_pad {cell path mapping} {
  global subcircuits
  set flat {}
  foreach words [dict get $subcircuits $cell devices] {
    set name [lindex $words 0]
    switch -- [string index $name 0] {
      x {
        set slash [lsearch -exact $words /]
        if {$slash < 0} {
          error "pad netlist instance $name in $cell names no subcircuit"
        }
        set child [lindex $words [expr {$slash + 1}]]
        set nodes [lrange $words 1 [expr {$slash - 1}]]
        if {![dict exists $subcircuits $child]} {
          lappend flat [list x $child [lmap node $nodes {flat_node $path $mapping $node}] $path$name]
          continue
        }
        set child_map [dict create]
        foreach port [dict get $subcircuits $child ports] node $nodes {
          dict set child_map $port [flat_node $path $mapping $node]
        }
        lappend flat {*}[flatten_pad $child $path$name/ $child_map]
      }
      d {
        set area ""
        set count 1.0
        foreach word [lrange $words 4 end] {
          regexp {^a=(\S+)} $word -> area
          regexp {^m=(\S+)} $word -> count
        }
        if {$area eq ""} {
          error "pad netlist diode $name in $cell has no area"
        }
        lappend flat [list d [flat_node $path $mapping [lindex $words 1]] [flat_node $path $mapping [lindex $words 2]] \
          [expr {[spice_value $area] * $count * 1e12}] $path$name]
      }
      m {
        set width ""
        set length ""
        set count 1.0
        foreach word [lrange $words 6 end] {
          regexp {^w=(\S+)} $word -> width
          regexp {^l=(\S+)} $word -> length
          regexp {^m=(\S+)} $word -> count
        }
        if {$width eq "" || $length eq ""} {
          error "pad netlist transistor $name in $cell has no size"
        }
        lassign [lmap node [lrange $words 1 3] {flat_node $path $mapping $node}] drain gate source
        lappend flat [list m $drain $gate $source [expr {[spice_value $width] * [spice_value $length] * $count * 1e12}] $path$name]
      }
      r {
        lappend flat [list r [flat_node $path $mapping [lindex $words 1]] [flat_node $path $mapping [lindex $words 2]] $path$name]
      }
      default {
        error "pad netlist line of $cell not understood: $words"
      }
    }
  }
  return $flat
}


proc pad_pin_areas {cell pin} {
  global subcircuits
  set cell [string tolower $cell]
  if {![dict exists $subcircuits $cell]} {
    error "the pad netlist has no subcircuit $cell"
  }
  set mapping [dict create]
  foreach port [dict get $subcircuits $cell ports] {
    dict set mapping $port <$port>
  }
  set flat [flatten_pad $cell "" $mapping]

  set reached [list <[string tolower $pin]>]
  set grown 1
  while {$grown} {
    set grown 0
    foreach device $flat {
      if {[lindex $device 0] ne "r"} {
        continue
      }
      lassign $device kind node_a node_b
      if {($node_a in $reached) != ($node_b in $reached)} {
        lappend reached [expr {$node_a in $reached ? $node_b : $node_a}]
        set grown 1
      }
    }
  }
  foreach port [dict get $subcircuits $cell ports] {
    if {"<$port>" in $reached && $port ne [string tolower $pin]} {
      error "pad $cell: pin $pin reaches its pin $port through a resistor"
    }
  }

  set gate 0.0
  set diff 0.0
  set drains {}
  foreach device $flat {
    switch -- [lindex $device 0] {
      d {
        lassign $device kind anode cathode area
        if {$anode in $reached || $cathode in $reached} {
          set diff [expr {$diff + $area}]
        }
      }
      m {
        lassign $device kind drain gate_node source area name
        if {$gate_node in $reached} {
          set gate [expr {$gate + $area}]
        }
        if {$drain in $reached || $source in $reached} {
          lappend drains $name
        }
      }
      x {
        lassign $device kind child nodes name
        if {$child in {ptap1 ntap1}} {
          continue
        }
        foreach node $nodes {
          if {$node in $reached} {
            error "pad $cell: pin $pin reaches $name, a $child, which the pad netlist does not define"
          }
        }
      }
    }
  }
  return [list $gate $diff $drains]
}

# AREAS PER PIN
set antenna_areas [dict create]
set pad_fallbacks [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port [$bterm getName] has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    lassign [lef_areas $mterm] pin_gate pin_diff
    if {$pin_gate == 0 && $pin_diff == 0 && [string match sg13g2_IOPad* [$master getName]]} {
      set key [$master getName]/[$mterm getName]
      if {![dict exists $pad_fallbacks $key]} {
        dict set pad_fallbacks $key [pad_pin_areas [$master getName] [$mterm getName]]
      }
      lassign [dict get $pad_fallbacks $key] pin_gate pin_diff
    }
    set gate [expr {$gate + $pin_gate}]
    set diff [expr {$diff + $pin_diff}]
  }
  if {$gate == 0 && $diff == 0} {
    error "port [$bterm getName] reaches no gate and no diffusion"
  }
  dict set antenna_areas [$bterm getName] [list $gate $diff]
}
dict for {key areas} $pad_fallbacks {
  lassign $areas gate diff drains
  puts [format "antenna: %s has no area in the pad LEF, from the pad netlist gate %.4f um2, diffusion %.4f um2, %d drains not counted" \
    $key $gate $diff [llength $drains]]
}

# AREAS IN THE ABSTRACT
# The pin's nets hold no routed wire in the database, whose nets end at the pad cells. The bond pad
# and its exit are drawn only into the GDS, so no partial metal or cut area is written.
set handle [open $lef_file]
set text [split [read $handle] \n]
close $handle
set written {}
set pin_name ""
set pin_layer ""
set pending {}
foreach line $text {
  if {[regexp {^(\s*)PIN\s+(\S+)} $line -> indent pin_name]} {
    set pin_layer ""
    set pending {}
  }
  if {$pin_name ne "" && [regexp {^\s*PORT\s*$} $line] && [dict exists $antenna_areas $pin_name]} {
    set pending $line
    continue
  }
  if {$pending ne ""} {
    if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> pin_layer]} {
      error "abstract pin $pin_name: PORT is not followed by its layer"
    }
    lassign [dict get $antenna_areas $pin_name] gate diff
    if {$diff > 0} {
      lappend written [format "%s  ANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $pin_layer]
    }
    if {$gate > 0} {
      lappend written "$indent  ANTENNAMODEL OXIDE1 ;"
      lappend written [format "%s    ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $pin_layer]
    }
    lappend written $pending $line
    set pending {}
    dict unset antenna_areas $pin_name
    continue
  }
  lappend written $line
}
if {[dict size $antenna_areas] > 0} {
  error "abstract has no port for the pins [dict keys $antenna_areas]"
}
set handle [open $lef_file w]
puts -nonewline $handle [join $written \n]
close $handle
