if {![info exists kit_ref]} {
  source flow/settings.tcl
}

# INPUTS
set capture_corner [setting CAPTURE_CORNER typ]
set capture_dir [setting CAPTURE_POWER_DIR $layout_dir/capture_power]
set corner_libs [dict create \
  typ [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib] \
  slow $slow_libs \
  fast $fast_libs]
set corner_spef [dict create typ final.spef slow final_slow.spef fast final_fast.spef]
set capture_activity 0.5
set expected_macros 10
file mkdir $capture_dir

proc give_up {message} {
  puts "capture power: FAIL $message"
  exit 2
}

if {![dict exists $corner_spef $capture_corner]} {
  give_up "no corner $capture_corner (typ, slow or fast)"
}
set spef_file [file join $layout_dir parasitics [dict get $corner_spef $capture_corner]]
if {![file readable $spef_file]} {
  give_up "$spef_file is missing"
}

# LAYOUT
# The drop estimate sources this file with the typical libraries and the layout already read.
if {[ord::get_db_block] ne "NULL"} {
  if {$capture_corner ne "typ"} {
    give_up "the layout is already read with the typical libraries, not at corner $capture_corner"
  }
} else {
  if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach liberty [dict get $corner_libs $capture_corner] {
      read_liberty $liberty
    }
    read_def [setting CHECK_DEF $layout_dir/final.def]
  } message]} {
    give_up "the layout could not be read: $message"
  }
}

# CAPTURE MODE
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
read_spef $spef_file
# Same as the drop estimate: the pads drive the board's load from IOVDD.
set_load 0 [all_outputs]
set scan_clock [get_clocks scan_clk]
# Activities are per second, the constraints' times in ns.
set clock_density [expr {2.0 / ([get_property $scan_clock period] * 1e-9)}]

# INPUTS IN CAPTURE
# The timer's activity propagation ignores case analysis, so every held input gets its level as a
# duty. The tester holds the other clocks and the chip select low and sets the data inputs anew for
# each pattern; they are taken as random in every cycle.
set held_high {test_mode rst_n}
set held_low {scan_en spi_cs_n clk_link spi_sclk}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $held_high} {
    set_power_activity -input_ports $port -activity 0 -duty 1 -clock scan_clk
  } elseif {$name in $held_low} {
    set_power_activity -input_ports $port -activity 0 -duty 0 -clock scan_clk
  } else {
    set_power_activity -input_ports $port -activity $capture_activity -duty 0.5 -clock scan_clk
  }
}

# REGISTER ACTIVITY
# A capture takes each flop's functional value, which has nothing to do with the random state that
# the load left there, so every flop toggles with probability one half in each capture cycle. The
# lockup latches follow the flops ahead of them.
set chain_cells [concat \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"]]
set chain_outputs [get_pins -of_objects $chain_cells -filter "direction == output"]
if {[llength $chain_outputs] == 0} {
  give_up "no scan flops or lockup latches in the layout"
}
set_power_activity -pins $chain_outputs -activity $capture_activity -duty 0.5 -clock scan_clk

# CLOCK GATES
# In capture each gate follows its functional enable, which the load sets at random, and the memory
# patterns open the banks' gates on purpose. Every gate is taken as open, the worst cycle.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates] == 0} {
  give_up "no clock gates in the layout"
}
set gated_clocks [get_pins -of_objects $gates -filter "direction == output"]
set_power_activity -pins $gated_clocks -activity 2 -duty 0.5 -clock scan_clk

# MEMORIES
# Every macro writes a word through port A and reads one through port B in each cycle. The BIST port
# is off through test mode, and its enables get that level here as the held inputs do. Read data is
# a random word.
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $macros] != $expected_macros} {
  give_up "[llength $macros] macros of $sram_master, not $expected_macros"
}
set macro_levels {A_MEN 1 A_WEN 1 B_MEN 1 B_REN 1 A_BIST_EN 0 B_BIST_EN 0 A_BIST_MEN 0 B_BIST_MEN 0}
foreach macro $macros {
  dict for {name level} $macro_levels {
    set pin [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1} {
      give_up "no pin $name on [get_full_name $macro]"
    }
    # A layout whose memories are held off in test mode cannot write or read in a capture.
    if {$name in {A_MEN B_MEN} && [sta::pin_sim_logic_value $pin] eq "0"} {
      give_up "[get_full_name $pin] is held low in the capture mode"
    }
    set_power_activity -pins $pin -activity 0 -duty $level -clock scan_clk
  }
  set read_data [get_pins -of_objects $macro -filter "lib_pin_name =~ B_DOUT*"]
  if {[llength $read_data] != 32} {
    give_up "[llength $read_data] read data pins on [get_full_name $macro], not 32"
  }
  set_power_activity -pins $read_data -activity $capture_activity -duty 0.5 -clock scan_clk
}

# FULL CLOCKS
# Every chain flop, latch and macro clock pin must see the whole scan clock, through its gate or
# without one.
proc clock_density {pin} {
  return [lindex [get_property $pin activity] 0]
}
set clock_pins [concat \
  [get_pins -of_objects $chain_cells -filter "lib_pin_name == CLK"] \
  [get_pins -of_objects $chain_cells -filter "lib_pin_name == GATE_N"] \
  [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] \
  [get_pins -of_objects $macros -filter "lib_pin_name == B_CLK"]]
if {[llength $clock_pins] != [llength $chain_cells] + 2 * [llength $macros]} {
  give_up "[llength $clock_pins] clock pins on [llength $chain_cells] chain cells and [llength $macros] macros"
}
set slow_clocks 0
foreach pin $clock_pins {
  if {abs([clock_density $pin] - $clock_density) > 0.01 * $clock_density} {
    incr slow_clocks
    set slow_pin [get_full_name $pin]
  }
}
if {$slow_clocks > 0} {
  give_up "$slow_clocks clock pins switch below the scan clock, first $slow_pin at [clock_density [get_pins $slow_pin]] per second"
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

set report [open $capture_dir/capture_power_$capture_corner.txt w]
puts $report "group power_mw"
foreach group [concat $groups Core] {
  puts $report [format "%s %.3f" [string tolower $group] [dict get $power $group]]
}
close $report
puts [format "capture power %s: clock %.2f, sequential %.2f, combinational %.2f, macro %.2f, pad %.2f, total %.2f, core %.2f mW; %d chain cells at %.2f, %d clock gates open, %d macros writing and reading, %.0f MHz" \
  $capture_corner [dict get $power Clock] [dict get $power Sequential] [dict get $power Combinational] \
  [dict get $power Macro] [dict get $power Pad] [dict get $power Total] [dict get $power Core] \
  [llength $chain_cells] $capture_activity [llength $gates] [llength $macros] [expr {$clock_density / 2e6}]]
