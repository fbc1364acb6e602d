# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_top [setting DESIGN hcs_chip]
set netlist_file [setting NETLIST build/synth/hcs_chip.v]
set sdc_file [setting SDC_FILE constraints/func.sdc]
set timing_modes {func shift bist capture}
set layout_dir [setting LAYOUT_DIR build/layout]
set reports_dir [setting REPORTS_DIR $layout_dir/reports]
set thread_count [expr {min([setting THREADS 8], 8)}]

# The layout reads the kit's own views: its technology LEF holds the TopMetal2 spacing table and
# its pad LEF the corner site.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_ref/sg13g2_io/lef/sg13g2_io.lef \
  $kit_ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set slow_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Repair adds no pads or clock gates, nor the cells that the platform keeps out of use.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# WIRE ESTIMATES
# Clock wires take the technology LEF's Metal4 and Metal5 values, with which the tree is built and
# balanced. Signal wires take the flow platform's correlation of wire resistance and capacitance
# with the extractor, the signal line of its setRC.tcl, read where it is installed. On the routed
# layout of release 1.0, the LEF's Metal2 and Metal3 values gave 1.58 times less wire capacitance
# than the extraction, and placement estimates of setup slack at the slow corner were 0.59 ns
# optimistic on average over some 8,600 endpoints; with the platform's values they were 0.16 ns
# pessimistic (runs, Extraction and wire estimates).
set signal_wire_layers {Metal2 Metal3}
set wire_rc_file [setting WIRE_RC_FILE $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]

# Clock wires are estimated from the same file. Estimated from the Metal4 and Metal5 of the LEF, the
# tree of the first 1.3 layout was balanced to 0.315 ns and came out of extraction at 0.602 ns, its
# long gated branches at the SRAMs up to 0.5 ns later than estimated.
proc set_wire_estimates {} {
  set file [open $::wire_rc_file]
  set text [read $file]
  close $file
  foreach kind {signal clock} {
    if {![regexp -line "^\\s*set_wire_rc\\s+-$kind\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)\\s*\$" $text -> resistance capacitance]
        || ![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
      error "$::wire_rc_file holds no $kind wire resistance and capacitance"
    }
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
    puts "Wire estimates: $kind $resistance kohm/um, $capacitance pF/um from $::wire_rc_file"
  }
}

# STATIC PORTS
# Every mode holds these ports by case analysis, so the timer gives their nets no slew and no
# repair or check sees a slow edge there, while sign-off judges that slew all the same. Their case
# analysis is lifted in every mode while those nets are repaired or reported. Each mode's
# constraints are then read again, which puts back exactly what was there.
set static_ports {test_mode scan_en}

proc lift_static_ports {} {
  foreach mode $::timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports $::static_ports]
  }
}

proc restore_constraints {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode [file join $::constraints_dir $mode.sdc]
  }
  set_mode [lindex $::timing_modes 0]
}

# The nets of one static port: its own, then on through its pad and every buffer or inverter.
proc static_port_nets {port} {
  set nets {}
  set pending [get_nets -of_objects [get_ports $port]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[get_full_name $net] in [lmap known $nets {get_full_name $known}]} {
      continue
    }
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || \
          [string match sg13g2_IOPad* [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $nets
}

# Worst slew on each static port's nets with the case analysis lifted, over every mode at its first
# scene (the slow corner), and the pins of those nets with a slew, capacitance or fanout miss. The
# pad's board side is left out, as the finish stage's check leaves it out.
# A stage timed on placement estimates estimates the static nets again once their case analysis is
# lifted, since a held net gets no wire; one timed on extracted parasitics keeps them.
proc write_static_slew {stage {estimate 0}} {
  lift_static_ports
  if {$estimate} {
    estimate_parasitics -placement
  }
  with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set missed {}
  foreach line [split $checks "\n"] {
    if {[string match *VIOLATED* $line] && [regexp {^(\S+)} $line -> pin]} {
      lappend missed $pin
    }
  }
  set report [open $::reports_dir/${stage}_static_slew.txt w]
  puts $report "port nets loads worst_slew_ns worst_pin misses"
  foreach port $::static_ports {
    set nets [static_port_nets $port]
    set loads 0
    set worst 0.0
    set worst_pin -
    set misses 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[string match */pad $name]} {
          continue
        }
        if {[get_property $pin direction] ne "output"} {
          incr loads
        }
        if {$name in $missed} {
          incr misses
        }
        foreach mode $::timing_modes {
          set_mode $mode
          set slew [get_property $pin slew_max]
          if {![string is double -strict $slew]} {
            close $report
            error "no slew at $name in mode $mode"
          }
          if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
          }
        }
      }
    }
    if {$loads == 0 || $worst <= 0.0} {
      close $report
      error "static port $port: no loads or no slew on its nets"
    }
    puts $report [format "%s %d %d %.3f %s %d" $port [llength $nets] $loads $worst $worst_pin $misses]
  }
  close $report
  restore_constraints
  puts [exec cat $::reports_dir/${stage}_static_slew.txt]
}

# FLOORPLAN
set site_name CoreSite
# Allowances over the netlist with scan flops and tie cells, as measured on the full netlist:
# placement repair added 3.8% and the tree with its repair 3.9%. Hold cells at the SRAM inputs
# are budgeted at 4% of the cell area.
set target_utilization 0.53
set tree_and_repair_allowance 0.08
set hold_allowance 0.04
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The rows' height (3.78) and site width (0.48) meet the Metal1 to Metal5 tracks (0.42 and 0.48)
# every 30.24 um in both axes, so the core side and its origin are whole multiples of that step.
set core_step 30.24

# The outline is fixed in the plan, so that a repair change cannot move the die. For release 1.3, 53%
# of the estimated cell area after scan, tree and repair (1,235,000 um2) and the ten SRAMs' area
# gives a core of 2,268.00 um (75 steps of 30.24 um), and the pad ring around it a die of 2,994 um
# (Implementation plan, section "Power and area"). The estimate from the netlist is still printed
# beside it.
set core_side 2268.0
set die_side 2994

# Bond pads (70 um) and the seal ring lie outside the pads, and the core ring between pads and core.
set pad_offset 140.0
set pad_depth 180.0
set pad_to_core 40.0
set pad_slots 20
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

set monitor_side 300.0

# MACROS
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_column_gap 80.0
set sram_channel 100.0
set sram_back_to_back 20.0
set sram_row_halo 2.0

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
# TopMetal1 pairs stand 50.4 um apart, so that no cell rail runs more than about 25 um from a
# stacked via to its supply: at twice that pitch a cluster of busy cells midway between two pairs
# drew the estimate of static drop above the limit. Each stack from a cell rail is six cuts wide, half
# the strap, so that the stacks take no more of the Metal2 and Metal4 tracks than the pairs at
# twice the pitch did with stacks as wide as the strap.
set top_strap_width 5.0
set top_strap_pitch 50.4
set top_strap_spacing 20.0
set rail_stack_columns 6
# Metal5 straps run along the rows, so each one is centred between two cell rails: over a rail it
# would stop that rail's stacked vias to TopMetal1 along the whole row.
set m5_strap_width 2.0
set m5_strap_pitch 98.28
set m5_strap_offset 9.45
set macro_strap_width 2.0
set macro_strap_pitch 24.0
set macro_strap_offset 6.0

# PLACEMENT
set place_density 0.60
set tie_separation 2.0
set tie_share_square 50.0
set clock_gate_master sg13g2_slgcp_1
set tie_share_fanout 6
set pin_register_shift 40.0
set routing_layers Metal2-Metal5
# The route stage puts an antenna diode at every SRAM input pin, so a broadcast buffer drives at
# most four of them to stay within the fanout limit of 8 with their diodes.
set broadcast_buffer sg13g2_buf_4
set broadcast_fanout 8
set broadcast_sram_weight 2

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
# The core clock's skew budget at the slow corner (Implementation plan, section "Power and area").
set skew_budget_clock core_clk
set skew_budget_ns 0.40
# The tree is built and balanced on clock wires of 0.631 ohm (the platform's Metal4) and 0.130 fF per
# um. On the 1.3 layout these put the core clock's arrivals within 10 ps of the extraction on the
# mean and 25 ps for one standard deviation. The platform's clock line (2.49 ohm, 0.145 fF), which
# the other stages keep, was 57 ps off there. It makes long wires slow, so the tree gave its long
# trunks too little delay and their registers (by the east pads) came out of extraction 0.42 ns
# ahead of the run former's.
set clock_wire_estimate {6.31424E-04 1.30E-04}
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set sram_clock_buffer sg13g2_buf_2
set sram_clock_tolerance 0.05
set sram_clock_max_buffers 6
set hold_margin 0.1

# ROUTING
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_diode sg13g2_antennanp
set antenna_diode_pin A
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# FINISH
# Extraction runs in OpenROAD, which sign-off extracts with; see the extraction in finish.tcl.
set extractor [setting EXTRACTOR openroad]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}
# Release 1.4 keeps at least 0.25 ns of setup at the slow corner, so repair after extraction aims
# above that, for the wires that the detailed router lays again.
set eco_setup_margin 0.32
set eco_hold_margin 0.03
set eco_slew_margin 10
set eco_capacitance_margin 10
set gds_layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set cell_gds [list \
  $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit_ref/sg13g2_io/gds/sg13g2_io.gds \
  $kit_ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds]
set supply_pads {
  sg13g2_IOPadVdd {vdd VDD}
  sg13g2_IOPadVss {vss VSS}
  sg13g2_IOPadIOVdd {iovdd IOVDD}
  sg13g2_IOPadIOVss {iovss IOVSS}
}
set bond_pad_size 70.0
set bond_pad_exit 7.0
set bond_pad_passivation_inset 2.135
# Fill keeps 4 um inside the seal ring, 2 um from the keep-out, 10 um from bond pad metal (12 um
# for Activ), 1.5 um from cells for Activ and GatPoly, and is laid in tiles of 200 um.
set fill_gaps {4.0 2.0 10.0 12.0 1.5 200.0}
