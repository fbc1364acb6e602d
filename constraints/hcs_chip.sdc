# MODE
# Each mode file sets timing_mode and reads this file.
if {![info exists timing_mode] || $timing_mode ni {func shift bist capture}} {
  error "read constraints/func.sdc, shift.sdc, bist.sdc or capture.sdc, which set timing_mode"
}
set test_clocking [expr {$timing_mode in {shift capture}}]

set constraints [file dirname [info script]]
set core_period 8.316

# CLOCKS
# Shift and capture run every register on the tester's clock at clk_core.
if {$test_clocking} {
  create_clock -name scan_clk -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports clk_core]
  create_clock -name link_clk -period 24.95 [get_ports clk_link]
  create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

  # The forwarded clock is the divider register in clk_rst, seen at its own pad.
  create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]

  set_clock_uncertainty -setup 0.25 [get_clocks {core_clk out_clk}]
  set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
  set_clock_uncertainty -setup 2.0 [get_clocks spi_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROL
# Scan shift runs with test_mode and scan_en high, capture with test_mode high and scan_en low, and
# the functional modes with both low. scan_en falls between the last shift edge and the capture
# edge, which the case analysis leaves untimed; the scan enable report times that edge.
if {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$timing_mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# The timer passes a clock through the unselected input of a clock mux even with its select held,
# so cut the input that test_mode does not select.
set clock_muxes [get_cells {u_core.u_clk_rst.u_link_clock_mux.u_mux u_core.u_clk_rst.u_spi_clock_mux.u_mux}]
if {$test_clocking} {
  set_disable_timing -from A0 -to X $clock_muxes
} else {
  set_disable_timing -from A1 -to X $clock_muxes
}

# MEMORY BIST
# The BIST busy register drives every macro's BIST enable. It is held high in bist so that the
# BIST ports are timed, and low in func so that only the functional ports are.
if {$timing_mode eq "bist"} {
  set_case_analysis 1 [get_pins {u_core.u_mbist.busy*/Q}]
} elseif {$timing_mode eq "func"} {
  set_case_analysis 0 [get_pins {u_core.u_mbist.busy*/Q}]
}

# SCAN DATA IN FUNCTIONAL MODES
# Scan data pins capture only while scan_en is high, and case analysis holds it low outside shift,
# but the scan flops' Liberty checks SCD without a condition. Disable those checks, and the lockup
# latches' data checks, so that chain links between clock domains are not taken for crossings.
# Stitching adds these cells, so the synthesized netlist has none.
if {$timing_mode ne "shift"} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
  if {[llength $scan_flops] > 0} {
    set_disable_timing -from CLK -to SCD $scan_flops
  }
  set lockup_latches [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dllrq*"]
  if {[llength $lockup_latches] > 0} {
    set_disable_timing -from GATE_N -to D $lockup_latches
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# INTERFACES
source [file join $constraints reset.sdc]
if {$test_clocking} {
  source [file join $constraints scan.sdc]
} else {
  source [file join $constraints link.sdc]
  source [file join $constraints output.sdc]
  source [file join $constraints spi.sdc]
}
