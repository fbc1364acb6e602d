source flow/settings.tcl
set_thread_count $thread_count

# TECHNOLOGY, CELLS AND TIMING VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty $slow_libs {
  read_liberty $liberty
}

# NETLIST AND CONSTRAINTS
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file
set_wire_estimates
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# CORE SIZE
# The netlist's cell area grows by the scan twins of its flops and by the tie cells that placement
# shares out among the tied inputs, then by the clock tree, the timing repair and the hold cells;
# macros and that estimate fill the target share of the core.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set tie_area 0.0
set flop_count 0
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [dict get $scan_twins [$master getName]]
      set scan_area [expr {$scan_area + [master_area $twin] - $area}]
      incr flop_count
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
          set tie_area [expr {$tie_area + (ceil(double($loads) / $tie_share_fanout) - 1) * $area}]
          incr tie_count $loads
        }
      }
    }
  }
}
set cell_estimate [expr {($cell_area + $scan_area + $tie_area) * \
  (1.0 + $tree_and_repair_allowance + $hold_allowance)}]
puts [format "Netlist: %.0f um2 of cells, %d flops needing %.0f um2 for scan, %d tied inputs needing %.0f um2, %.0f um2 of macros" \
  $cell_area $flop_count $scan_area $tie_count $tie_area $macro_area]
if {[info exists ::env(CELL_AREA_ESTIMATE)]} {
  puts "Cell area estimate taken from CELL_AREA_ESTIMATE in place of the netlist's: $::env(CELL_AREA_ESTIMATE) um2"
  set cell_estimate $::env(CELL_AREA_ESTIMATE)
}
set estimate_side [expr {sqrt(($cell_estimate + $macro_area) / $target_utilization)}]
set estimate_side [expr {round($estimate_side / $core_step) * $core_step}]
set core_origin [expr {ceil(($pad_offset + $pad_depth + $pad_to_core) / $core_step) * $core_step}]
set core_top [expr {$core_origin + $core_side}]
if {abs($core_side / $core_step - round($core_side / $core_step)) > 1e-6} {
  error "core side $core_side um is not a whole multiple of $core_step um"
}
if {ceil(2 * $core_origin + $core_side) != $die_side} {
  error "die side $die_side um does not hold the core $core_side um at $core_origin um from its edge"
}
puts [format "Cells after scan, tree and repair: %.0f um2, for which the target utilization asks a core of %.2f um; fixed outline: core %.2f um square at %.2f um, die %.0f um" \
  $cell_estimate $estimate_side $core_side $core_origin $die_side]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_top $core_top] \
  -site $site_name

# TRACKS
# The layers' own pitches miss the cells' pin grid, so Metal1 to Metal5 take the site width across
# and the Metal1 pitch upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY CONNECTIONS
# The pads join their neighbours' supply rails by abutment, which keeps the nets found here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
# Each side lists its pads from the west or south end, one slot each; "-" leaves a slot to the
# I/O fillers. A group is a name pattern whose pads stand in the order given.
set pad_sides {
  IO_WEST {
    {u_pad_link0_*} u_pad_vdd_west0 u_pad_iovdd_west0 {u_pad_link1_*} u_pad_vss_west0
    u_pad_iovss_west0 {u_pad_link2_*} u_pad_vdd_west1
  }
  IO_SOUTH {
    {u_pad_link3_*} u_pad_vss_south0 u_pad_iovdd_south0 {u_pad_link4_*} u_pad_vdd_south0
    u_pad_iovss_south0 {u_pad_link5_*} u_pad_vss_south1
  }
  IO_EAST {
    {u_pad_out_data1[01] -decreasing} {u_pad_out_data[6-9] -decreasing} u_pad_vdd_east0
    u_pad_iovdd_east0 u_pad_out_valid u_pad_out_clk u_pad_out_busy u_pad_iovss_east0
    u_pad_vss_east0 u_pad_iovdd_east1 {u_pad_out_data[0-5] -decreasing}
  }
  IO_NORTH {
    - - u_pad_iovss_north0 u_pad_vdd_north0 u_pad_vss_north0 u_pad_clk_core u_pad_iovdd_north0
    u_pad_clk_link u_pad_rst_n u_pad_vdd_north1 u_pad_iovss_north1 u_pad_spi_sclk u_pad_spi_cs_n
    u_pad_spi_mosi u_pad_spi_miso u_pad_vss_north1 u_pad_scan_en u_pad_test_mode
    u_pad_iovdd_north1 u_pad_iovss_north2
  }
}

set pad_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pad_names [$inst getName]
  }
}

proc expand_pad_group {group} {
  if {$group eq "-"} {
    return [list -]
  }
  set pattern [lindex $group 0]
  set order [expr {[llength $group] > 1 ? [lindex $group 1] : "-increasing"}]
  set found {}
  foreach name $::pad_names {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  if {[llength $found] == 0} {
    error "No pad matches $pattern"
  }
  return [lsort -dictionary $order $found]
}

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite \
  -offset $pad_offset

set ring_start [expr {$pad_offset + $pad_depth}]
set slot_pitch [expr {($die_side - 2 * $ring_start) / $pad_slots}]
set placed_pads {}
dict for {row groups} $pad_sides {
  set slots {}
  foreach group $groups {
    lappend slots {*}[expand_pad_group $group]
  }
  if {[llength $slots] != $pad_slots} {
    error "$row lists [llength $slots] slots, not $pad_slots"
  }
  for {set slot 0} {$slot < $pad_slots} {incr slot} {
    set name [lindex $slots $slot]
    if {$name eq "-"} {
      continue
    }
    set center [expr {$ring_start + ($slot + 0.5) * $slot_pitch}]
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
    place_pad -row $row -location [expr {round($center - $width / 2)}] $name
    lappend placed_pads $name
  }
}
foreach name $pad_names {
  if {[lsearch -exact $placed_pads $name] < 0} {
    error "Pad $name has no slot"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# MACROS
# Five rows of two: rows 1 and 2 face channel A, rows 3 and 4 channel B, and row 5 faces the
# logic above it. Frame banks fill rows 1 to 4 in pairs, the sort buffers row 5; even numbers
# take the west column. The netlist escapes the brackets of generate blocks.
set core_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set site_width [expr {[$core_site getWidth] / double($dbu)}]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set column_x [list $core_origin \
  [snap_up [expr {$core_origin + $sram_width + $sram_column_gap}] $core_origin $site_width]]
set row_y [list $core_origin]
foreach gap [list $sram_channel $sram_back_to_back $sram_channel $sram_back_to_back] {
  set below [lindex $row_y end]
  lappend row_y [snap_up [expr {$below + $sram_height + $gap}] $core_origin $row_height]
}
set row_orientation {MX R0 MX R0 MX}

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match *gen_bank*u_sram*u_macro $name] && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set row [expr {$bank / 2}]
    set column [expr {$bank % 2}]
  } elseif {[string match *gen_sort_buffer*u_macro $name] && [regexp {gen_sort_buffer\\?\[(\d+)\\?\]} $name -> buffer]} {
    set row 4
    set column $buffer
  } else {
    error "Macro $name is neither a frame bank nor a sort buffer"
  }
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $row_orientation $row] -exact
  $inst setPlacementStatus FIRM
  incr sram_count
}
if {$sram_count != 10} {
  error "Found $sram_count SRAM macros, not 10"
}

# MONITOR KEEP-OUT
set keepout [list $core_origin [expr {$core_top - $monitor_side}] \
  [expr {$core_origin + $monitor_side}] $core_top]
create_blockage -region $keepout
# The TopMetal1 blockage is there for the grid builder alone, so that its straps stop at the
# keep-out's edge as the Metal5 straps do.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $keepout {um $value}]
}

# ROWS
# Rows stop at the SRAMs and at the keep-out, which later fill would otherwise cover.
cut_rows -halo_width_x $sram_row_halo -halo_width_y $sram_row_halo
set keepout_east [um [lindex $keepout 2]]
set keepout_south [um [lindex $keepout 1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_south || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set sites_west [expr {($keepout_east - [$box xMin] + [$site getWidth] - 1) / [$site getWidth]}]
  set start [expr {[$box xMin] + $sites_west * [$site getWidth]}]
  set remaining [expr {[$row getSiteCount] - $sites_west}]
  set name [$row getName]
  set orientation [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  if {$remaining > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orientation HORIZONTAL $remaining [$site getWidth]
  }
}

# SCAN FLOPS
# Scan replacement must come before the power grid, which it cannot work around.
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
} else {
  puts "Note: flow/scan_swap.tcl is not there yet, so the flops stay without scan"
}

# POWER GRID
source flow/pdn.tcl
global_connect

# OUTPUTS
file mkdir $layout_dir
write_db [setting OUTPUT_DB $layout_dir/1_floorplan.odb]
write_def [setting OUTPUT_DEF $layout_dir/1_floorplan.def]
