if {![info exists kit_ref]} {
  source flow/settings.tcl
}

# INPUTS
set shift_corner [setting SHIFT_CORNER typ]
set shift_dir [setting SHIFT_POWER_DIR $layout_dir/shift_power]
set chain_report [setting SCAN_CHAINS $reports_dir/scan_chains.txt]
set corner_libs [dict create \
  typ [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib] \
  slow $slow_libs \
  fast $fast_libs]
set corner_spef [dict create typ final.spef slow final_slow.spef fast final_fast.spef]
set shift_activity 0.5
file mkdir $shift_dir

proc give_up {message} {
  puts "shift power: FAIL $message"
  exit 2
}

if {![dict exists $corner_spef $shift_corner]} {
  give_up "no corner $shift_corner (typ, slow or fast)"
}
set spef_file [file join $layout_dir parasitics [dict get $corner_spef $shift_corner]]
foreach file [list $spef_file $chain_report] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# LAYOUT
# The drop estimate sources this file with the typical libraries and the layout already read.
if {[ord::get_db_block] ne "NULL"} {
  if {$shift_corner ne "typ"} {
    give_up "the layout is already read with the typical libraries, not at corner $shift_corner"
  }
} else {
  if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach liberty [dict get $corner_libs $shift_corner] {
      read_liberty $liberty
    }
    read_def [setting CHECK_DEF $layout_dir/final.def]
  } message]} {
    give_up "the layout could not be read: $message"
  }
}

# SHIFT MODE
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $spef_file
# Same as the drop estimate: the pads drive the board's load from IOVDD.
set_load 0 [all_outputs]
set scan_clock [get_clocks scan_clk]
# Activities are per second, the constraints' times in ns.
set clock_density [expr {2.0 / ([get_property $scan_clock period] * 1e-9)}]

# HELD INPUTS
# The timer's activity propagation ignores case analysis, so every held input gets its level as
# a duty. Without it test_mode counts as a random signal, and the SRAM enables that it holds low
# appear to switch.
set held_high {test_mode scan_en rst_n}
set scan_inputs {}
set channel [open $chain_report]
if {[gets $channel line] < 0 || [lindex $line 0] ne "chain" || [lindex $line 1] ne "scan_in"} {
  close $channel
  give_up "$chain_report has no header of chain and scan_in"
}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] < 3 || ![string is integer -strict [lindex $line 0]]} {
    close $channel
    give_up "unparsed line in $chain_report: $line"
  }
  lappend scan_inputs [lindex $line 1]
}
close $channel
if {[llength $scan_inputs] != 8} {
  give_up "$chain_report lists [llength $scan_inputs] chains, not 8"
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $scan_inputs} {
    set_power_activity -input_ports $port -activity $shift_activity -duty 0.5 -clock scan_clk
  } elseif {$name in $held_high} {
    set_power_activity -input_ports $port -activity 0 -duty 1 -clock scan_clk
  } else {
    set_power_activity -input_ports $port -activity 0 -duty 0 -clock scan_clk
  }
}

# CHAIN ACTIVITY
# Every flop and lockup latch of the chains toggles with probability one half each cycle, and the
# timer carries that through the logic behind them.
set chain_cells [concat \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"]]
set chain_outputs [get_pins -of_objects $chain_cells -filter "direction == output"]
if {[llength $chain_outputs] == 0} {
  give_up "no scan flops or lockup latches in the layout"
}
set_power_activity -pins $chain_outputs -activity $shift_activity -duty 0.5 -clock scan_clk

# OPEN CLOCK GATES
# Shift holds each gate's test enable high, from test_mode or from scan_en. A gate held shut would
# stop its flops shifting, so it fails the estimate.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set shut {}
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
  if {[sta::pin_sim_logic_value $enable] ne "1"} {
    lappend shut [get_full_name $gate]
  }
}
if {[llength $shut] > 0} {
  give_up "[llength $shut] of [llength $gates] clock gates are not held open in shift, first [lindex $shut 0]"
}
# The timer derives a gate's output activity from its functional enable and ignores the test
# enable, so each open gate's output is given the full scan clock.
set gated_clocks [get_pins -of_objects $gates -filter "direction == output"]
set_power_activity -pins $gated_clocks -activity 2 -duty 0.5 -clock scan_clk

# CHAIN CLOCKS
# Every chain flop and latch must see the full scan clock, through its gate or without one.
proc clock_density {pin} {
  return [lindex [get_property $pin activity] 0]
}
set slow_clocks 0
set chain_clock_pins [concat [get_pins -of_objects $chain_cells -filter "lib_pin_name == CLK"] \
  [get_pins -of_objects $chain_cells -filter "lib_pin_name == GATE_N"]]
if {[llength $chain_clock_pins] != [llength $chain_cells]} {
  give_up "[llength $chain_clock_pins] clock pins on [llength $chain_cells] chain cells"
}
foreach pin $chain_clock_pins {
  if {abs([clock_density $pin] - $clock_density) > 0.01 * $clock_density} {
    incr slow_clocks
    set slow_pin [get_full_name $pin]
  }
}
if {$slow_clocks > 0} {
  give_up "$slow_clocks chain clock pins switch below the scan clock, first $slow_pin at [clock_density [get_pins $slow_pin]] per second"
}

# POWER
with_output_to_variable power_text {
  report_power -digits 4
}
puts $power_text
set groups {Clock Sequential Combinational Macro Pad Total}
set power {}
foreach group $groups {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> watts]
      || ![string is double -strict $watts]} {
    give_up "no $group power in the report"
  }
  dict set power $group [expr {1000.0 * $watts}]
}
dict set power Core [expr {[dict get $power Total] - [dict get $power Pad]}]

set report [open $shift_dir/shift_power_$shift_corner.txt w]
puts $report "group power_mw"
foreach group [concat $groups Core] {
  puts $report [format "%s %.3f" [string tolower $group] [dict get $power $group]]
}
close $report
puts [format "shift power %s: clock %.2f, sequential %.2f, combinational %.2f, macro %.2f, pad %.2f, total %.2f, core %.2f mW; %d chain cells at %.2f, %d clock gates open, %.0f MHz" \
  $shift_corner [dict get $power Clock] [dict get $power Sequential] [dict get $power Combinational] \
  [dict get $power Macro] [dict get $power Pad] [dict get $power Total] [dict get $power Core] \
  [llength $chain_cells] $shift_activity [llength $gates] [expr {$clock_density / 2e6}]]
