# Every signal pin of the abstract must give its diffusion area, and every input its gate area under
# an oxide model, each on the layer of the pin's port. An output's pad node reaches no gate.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/handoff_antenna_check.tcl LEF"
  exit 2
}
set lef_file [lindex $argv 0]
if {![file readable $lef_file]} {
  puts stderr "antenna check: cannot read $lef_file"
  exit 1
}

set pins [dict create]
set handle [open $lef_file]
set pin_name ""
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    dict set pins $pin_name {direction INPUT use SIGNAL layers {} diff {} gate {} model 0}
    continue
  }
  if {$pin_name eq ""} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name ""
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    dict set pins $pin_name direction $direction
  } elseif {[regexp {^\s*USE\s+(\S+)} $line -> use]} {
    dict set pins $pin_name use $use
  } elseif {[regexp {^\s*ANTENNAMODEL\s+OXIDE1\s*;} $line]} {
    dict set pins $pin_name model 1
  } elseif {[regexp {^\s*ANTENNA(DIFF|GATE)AREA\s} $line -> kind]} {
    if {![regexp {^\s*ANTENNA(?:DIFF|GATE)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;\s*$} $line -> area layer]
        || ![string is double -strict $area] || $area <= 0} {
      puts "antenna check: $lef_file line $line_number not understood: [string trim $line]"
      exit 1
    }
    if {$kind eq "GATE" && ![dict get $pins $pin_name model]} {
      puts "antenna check: pin $pin_name gives a gate area before ANTENNAMODEL OXIDE1"
      exit 1
    }
    dict set pins $pin_name [string tolower $kind] [list $area $layer]
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict with pins $pin_name {
      lappend layers $layer
    }
  }
}
close $handle
if {[dict size $pins] == 0} {
  puts "antenna check: $lef_file holds no pin"
  exit 1
}

set failures 0
set checked 0
dict for {pin_name pin} $pins {
  if {[dict get $pin use] ne "SIGNAL"} {
    continue
  }
  incr checked
  set kinds diff
  if {[dict get $pin direction] in {INPUT INOUT}} {
    lappend kinds gate
  }
  foreach kind $kinds {
    set entry [dict get $pin $kind]
    if {$entry eq ""} {
      puts "antenna check: pin $pin_name ([string tolower [dict get $pin direction]]) has no ANTENNA[string toupper $kind]AREA"
      incr failures
    } elseif {[lindex $entry 1] ni [dict get $pin layers]} {
      puts "antenna check: pin $pin_name gives its [string toupper $kind] area on [lindex $entry 1], not on its port's layer"
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "antenna check: FAIL, $failures missing or misplaced areas on $checked signal pins of $lef_file"
  exit 1
}
puts "antenna check: pass, $checked signal pins of $lef_file carry their areas"
