# INPUTS
foreach name {SIDE CORNER LIBERTY SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set side $::env(SIDE)
set slack_file $::env(SLACKS)

# DESIGN
# The flat side is the routed layout as sign-off times it, board driver included. The model side
# is the test top, whose buffers stand for the board driver, so its constraints are read from a
# copy without set_driving_cell, which would count the driver twice.
if {$side eq "flat"} {
  set ::env(SDC) constraints/func.sdc
  source scripts/timing_corner.tcl
} elseif {$side eq "model"} {
  foreach name {MODEL TOP_VERILOG SDC_COPY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set stdcell_libs [lsearch -all -inline $::env(LIBERTY) */sg13g2_stdcell_*.lib]
  if {[llength $stdcell_libs] != 1} {
    error "LIBERTY names [llength $stdcell_libs] standard-cell files, not one"
  }
  read_liberty [lindex $stdcell_libs 0]
  read_liberty $::env(MODEL)
  read_verilog $::env(TOP_VERILOG)
  link_design liberty_top

  set sdc_copy $::env(SDC_COPY)
  file delete -force $sdc_copy
  file mkdir $sdc_copy
  set removed 0
  foreach sdc [glob constraints/*.sdc] {
    set source [open $sdc]
    set target [open $sdc_copy/[file tail $sdc] w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr removed
        continue
      }
      puts $target $line
    }
    close $source
    close $target
  }
  if {$removed == 0} {
    error "no set_driving_cell line found in constraints/"
  }
  set ::clock_tree_built 1
  read_sdc $sdc_copy/func.sdc
} else {
  error "SIDE is flat or model, not $side"
}

# WORST SLACK PER PORT
# One line per port, check and pair of clocks, the worst of the paths from an input or to an output.
# A clock port is listed with its clocks, and a port without a timed path as none.
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_full_name $source] [get_name $clock]
  }
}

set output [open $slack_file.new w]
set ports [lsort [concat [lmap port [all_inputs] {get_full_name $port}] [lmap port [all_outputs] {get_full_name $port}]]]
foreach port_name $ports {
  if {[dict exists $clock_ports $port_name]} {
    puts $output "$port_name clock [join [dict get $clock_ports $port_name] ,]"
    continue
  }
  set port [get_ports $port_name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst [dict create]
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 10] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set key [list $check [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}]]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "port $port_name: slack '$slack' of a $check path is not a number"
      }
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  if {[dict size $worst] == 0} {
    puts $output "$port_name none"
  }
  dict for {key slack} $worst {
    puts $output [format "%s %s %s %s %.4f" $port_name {*}$key $slack]
  }
}
close $output
file rename -force $slack_file.new $slack_file
puts "slacks: [llength $ports] ports written to $slack_file"
