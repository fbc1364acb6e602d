source flow/settings.tcl

# TARGETS
set utilization_target 53.0
set utilization_tolerance 2.5
set monitor_target 300.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set chain_count 8
set chain_spread 10
set pad_map {
  W {link0_* link1_* link2_*}
  S {link3_* link4_* link5_*}
  E {out_data* out_valid out_clk out_busy}
  N {clk_core clk_link rst_n spi_* scan_en test_mode}
}
set supply_pads {W 5 S 5 E 5 N 9}
set monitor_sites 2

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc box_um {box} {
  return [format "(%.1f %.1f) (%.1f %.1f)" [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] \
    [expr {[$box yMax] / double($::dbu)}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# FLOW SETTINGS
verdict [expr {abs($target_utilization * 100 - $utilization_target) < 1e-6}] \
  "settings: target utilization $target_utilization"
verdict [expr {$monitor_side == $monitor_target}] "settings: monitor keep-out side $monitor_side um"
lassign [split $routing_layers -] lowest highest
verdict [expr {$lowest in $signal_layers && $highest in $signal_layers}] \
  "settings: signal routing layers $routing_layers"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.1f" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]
verdict [expr {abs([$core dx] - [$core dy]) <= 1}] \
  [format "core square: %.2f by %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# MONITOR KEEP-OUT
set side [expr {round($monitor_target * $dbu)}]
set keepout [list [$core xMin] [expr {[$core yMax] - $side}] [expr {[$core xMin] + $side}] [$core yMax]]
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= [lindex $keepout 0] \
      && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set hard_blockage 1
  }
}
verdict $hard_blockage "keep-out: hard placement blockage over the core's north-west $monitor_target um"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] \
      && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $signal_layers {expr {$layer in $blocked_layers ? [continue] : $layer}}]
verdict [expr {[llength $missing] == 0}] "keep-out: routing blockages on $signal_layers (missing: $missing)"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out: no cells ([llength $intruders] inside: [lrange $intruders 0 4])"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows_inside
  }
}
verdict [expr {$rows_inside == 0}] "keep-out: no placement rows ($rows_inside inside)"

set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        incr supply_shapes
      }
    }
  }
}

# Signal wires are read from the DEF's NETS section: each routed segment, with "*" standing for
# the coordinate before it, and each via by the name of its layers.
set signal_wires 0
set high_wires 0
set routed_nets 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {![regexp {(?:ROUTED|NEW)\s+(\S+)(.*)$} $line -> layer rest]} {
    continue
  }
  incr routed_nets
  set x ""
  set y ""
  set points {}
  foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
    set x [expr {$px eq "*" ? $x : $px}]
    set y [expr {$py eq "*" ? $y : $py}]
    lappend points $x $y
  }
  set via [lindex [regexp -inline {\)\s*([A-Za-z]\S*)\s*$} $rest] 1]
  if {$layer ni $signal_layers || [string match -nocase *TopVia* $via]} {
    incr high_wires
  }
  if {[llength $points] >= 2} {
    set xs [lmap {px py} $points {set px}]
    set ys [lmap {px py} $points {set py}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      incr signal_wires
    }
  }
}
close $def
verdict [expr {$signal_wires == 0}] "keep-out: no signal wires ($signal_wires shapes inside)"
verdict [expr {$supply_shapes == 0}] "keep-out: grid straps stop at its edge ($supply_shapes supply shapes inside)"

# TOPMETAL2 SPACING
# The kit's TM2.bR: lines of which one is wider than 5 um keep 5 um apart where they run side by
# side for over 50 um. The supply shapes are measured pair by pair.
set wide_limit [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set top_metal2_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top_metal2_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close_pairs 0
set count [llength $top_metal2_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $top_metal2_boxes $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $top_metal2_boxes $j] bx1 by1 bx2 by2
    set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $wide_limit || min($bx2 - $bx1, $by2 - $by1) > $wide_limit}]
    set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < $wide_limit && -$gap_x > $run_limit && $wide} {
      incr close_pairs
    } elseif {$gap_y < 0 && $gap_x > 0 && $gap_x < $wide_limit && -$gap_y > $run_limit && $wide} {
      incr close_pairs
    }
  }
}
verdict [expr {$count > 0 && $close_pairs == 0}] \
  "grid: TopMetal2 lines wider than 5 um keep 5 um over runs of 50 um ($count shapes, $close_pairs pairs too close)"

# PADS
set die [$block getDieArea]
set ring_depth [expr {round(($pad_offset + $pad_depth) * $dbu)}]
proc pad_side {inst} {
  set box [$inst getBBox]
  if {[$box xMax] <= [$::die xMin] + $::ring_depth} { return W }
  if {[$box xMin] >= [$::die xMax] - $::ring_depth} { return E }
  if {[$box yMax] <= [$::die yMin] + $::ring_depth} { return S }
  if {[$box yMin] >= [$::die yMax] - $::ring_depth} { return N }
  return core
}

set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set expected ""
  dict for {side patterns} $pad_map {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set expected $side
      }
    }
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$expected eq "" || $pad eq "" || [pad_side $pad] ne $expected} {
    lappend misplaced "$port:[expr {$pad eq "" ? "no pad" : [pad_side $pad]}]"
  }
  incr port_count
}
verdict [expr {[llength $misplaced] == 0 && $port_count == 54}] \
  "pads: $port_count signal ports on the sides of the pad map (misplaced: $misplaced)"

set supply_counts [dict create W 0 S 0 E 0 N 0]
set kinds [dict create]
set north_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supply_counts [pad_side $inst]
    dict incr kinds $kind
  }
  if {[string match sg13g2_IOPad* $master] && [pad_side $inst] eq "N"} {
    lappend north_pads [[$inst getBBox] xMin]
  }
}
verdict [expr {$supply_counts eq [dict create {*}$supply_pads]}] "pads: supply pads per side $supply_counts"
verdict [expr {[dict get $kinds Vdd] == 6 && [dict get $kinds Vss] == 6 && [dict get $kinds IOVdd] == 6 \
  && [dict get $kinds IOVss] == 6}] "pads: six of each supply ($kinds)"

set corner_edge [expr {[$die xMin] + $ring_depth}]
set monitor_room [expr {([tcl::mathfunc::min {*}$north_pads] - $corner_edge) / double($dbu)}]
verdict [expr {$monitor_room >= $monitor_sites * 80.0}] \
  [format "pads: %.0f um free at the north side's west end for %d monitor sites" $monitor_room $monitor_sites]

set corners 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
    incr corners
  }
}
verdict [expr {$corners == 4}] "pads: $corners corner cells"

# The pad cells and I/O fillers of a side must close the ring between its corners.
set ring_length [dict create W 0 S 0 E 0 N 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && ![string match sg13g2_Filler* [$master getName]]} {
    continue
  }
  set side [pad_side $inst]
  set box [$inst getBBox]
  if {[$master getName] eq "sg13g2_Corner"} {
    continue
  }
  set box [$inst getBBox]
  dict set ring_length $side [expr {[dict get $ring_length $side] + ($side in {W E} ? [$box getDY] : [$box getDX])}]
}
set gaps {}
dict for {side length} $ring_length {
  set expected [expr {($side in {W E} ? [$die dy] : [$die dx]) - 2 * round(($pad_offset + $pad_depth) * $dbu)}]
  if {$length != $expected} {
    lappend gaps "$side:[expr {($expected - $length) / double($dbu)}]"
  }
}
verdict [expr {[llength $gaps] == 0}] "pads: each side closed by pads and fillers (open um: $gaps)"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orientation {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX}} {
    lappend bad_orientation "[$macro getName]:[$macro getOrient]"
  }
}
verdict [expr {[llength $macros] == 10}] "macros: [llength $macros] SRAMs"
verdict [expr {[llength $bad_orientation] == 0}] "macros: orientation N or FS only (others: $bad_orientation)"

# Rows of the block from the south: banks in pairs, then the sort buffers, FS and N alternating.
set rows [dict create]
foreach macro $macros {
  dict lappend rows [[$macro getBBox] yMin] $macro
}
set row_index 0
set bad_rows {}
foreach y [lsort -integer [dict keys $rows]] {
  set expected_orientation [expr {$row_index % 2 == 0 ? "MX" : "R0"}]
  foreach macro [dict get $rows $y] {
    set name [$macro getName]
    if {$row_index < 4} {
      set ok [expr {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank] && $bank / 2 == $row_index}]
    } else {
      set ok [string match *gen_sort_buffer* $name]
    }
    if {!$ok || [$macro getOrient] ne $expected_orientation} {
      lappend bad_rows "[expr {$row_index + 1}]:$name:[$macro getOrient]"
    }
  }
  incr row_index
}
verdict [expr {$row_index == 5 && [llength $bad_rows] == 0}] \
  "macros: five rows, banks 0 to 7 in rows 1 to 4, sort buffers in row 5, FS and N alternating ($bad_rows)"

# SIGNAL LAYERS
verdict [expr {$high_wires == 0}] "signal wires only on $signal_layers ($high_wires segments above, $routed_nets segments read)"

# SCAN CHAINS
# Each scan flop's SCD is followed back through buffers, inverters and lockup latches to the flop
# or pad before it; a chain starts at a pad and is counted flop by flop. Repair may put inverter
# pairs on a link, but an odd count would invert the chain.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [[$inst getMaster] isPad]} {
      return [list $inst [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate|dllrq)} $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {[string match sg13g2_dllrq* $master] ? "D" : "A"}]] getNet]
  }
  return ""
}

set next [dict create]
set scan_flops 0
set unstitched 0
set inverted 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set found [scan_source [$inst findITerm SCD]]
  if {$found eq ""} {
    incr unstitched
    continue
  }
  lassign $found source odd
  incr inverted $odd
  dict lappend next $source $inst
}
set lengths {}
set branches 0
dict for {source followers} $next {
  if {[llength $followers] > 1} {
    incr branches
  }
  if {![[$source getMaster] isPad]} {
    continue
  }
  set length 0
  set flop [lindex $followers 0]
  while {$flop ne ""} {
    incr length
    set flop [expr {[dict exists $next $flop] ? [lindex [dict get $next $flop] 0] : ""}]
  }
  lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
set chained 0
foreach length $lengths {
  incr chained $length
}
verdict [expr {$scan_flops > 0 && $unstitched == 0 && $branches == 0 && $inverted == 0}] \
  "scan: $scan_flops scan flops, $unstitched not on a chain, $branches branching, $inverted inverted links"
verdict [expr {[llength $lengths] == $chain_count && $spread >= 0 && $spread <= $chain_spread \
  && $chained == $scan_flops}] \
  "scan: $chain_count chains within $chain_spread flops (lengths: $lengths)"

# SPARE CELLS
# A cluster's cells are named spare_<cluster>_<master without sg13g2_>_<index>, its ties
# spare_<cluster>_tielo_0 and spare_<cluster>_tiehi_0 on the nets spare_<cluster>_low and _high.
set spare_mix {
  inv_1 2 nand2_1 2 nor2_1 1 nand3_1 1 nor3_1 1 nand4_1 1 nor4_1 1
  a21oi_1 1 o21ai_1 1 mux2_1 1 dfrbp_1 1 tielo 1 tiehi 1
}
set spare_distance 200.0
set spare_share_range {1.0 2.0}
set register_patterns {sg13g2_*df* sg13g2_dlh* sg13g2_dll*}

set clusters [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d{2,3})_(.+)_(\d+)$} $name -> cluster kind index] || "sg13g2_$kind" ne $master} {
    lappend misnamed $name
    continue
  }
  dict lappend clusters $cluster $inst
}
set spare_count 0
set tie_count 0
set short_clusters {}
set bad_ties {}
foreach cluster [lsort [dict keys $clusters]] {
  set kinds [dict create]
  foreach inst [dict get $clusters $cluster] {
    regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind
    dict incr kinds $kind
    if {[string match tie* $kind]} {
      incr tie_count
    } else {
      incr spare_count
    }
  }
  dict for {kind count} $spare_mix {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
      lappend short_clusters $cluster
      break
    }
  }
  if {[dict size $kinds] != [dict size $spare_mix]} {
    lappend short_clusters $cluster
  }

  # Every input on one of the cluster's own tie nets, which nothing else loads, and no output used.
  set low [$block findNet spare_${cluster}_low]
  set high [$block findNet spare_${cluster}_high]
  foreach inst [dict get $clusters $cluster] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ![string match spare_*_tie* [$inst getName]]} {
        set ok [expr {$net eq "NULL"}]
      } else {
        set ok [expr {$net ne "NULL" && ($net eq $low || $net eq $high)}]
      }
      if {!$ok} {
        lappend bad_ties "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [list $low $high] {
    if {$net eq "NULL"} {
      lappend bad_ties "spare_${cluster}: no tie net"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        lappend bad_ties "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set cluster_count [dict size $clusters]
set short_clusters [lsort -unique $short_clusters]
verdict [expr {$cluster_count > 0 && [llength $misnamed] == 0}] \
  "spares: $spare_count cells and $tie_count tie cells in $cluster_count clusters (misnamed: [lrange $misnamed 0 4])"

# SPARE SHARE
# Spares without their ties, over every other standard cell but fill, decap, tie cells and antenna
# diodes. The kit has no tap cells. Clock gates, scan flops, lockup latches and repair buffers count.
set other_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && ![string match spare_* [$inst getName]] \
      && ![regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} {
    incr other_cells
  }
}
lassign $spare_share_range share_low share_high
set share [expr {$other_cells > 0 ? 100.0 * $spare_count / $other_cells : -1.0}]
verdict [expr {$other_cells > 0 && $share >= $share_low && $share <= $share_high}] \
  [format "spares: %d cells are %.2f%% of %d other cells (%.0f to %.0f%% allowed)" $spare_count $share $other_cells \
    $share_low $share_high]
verdict [expr {$cluster_count > 0 && [llength $short_clusters] == 0}] \
  "spares: every cluster holds the whole mix ([llength $short_clusters] do not: [lrange $short_clusters 0 4])"
verdict [expr {$cluster_count > 0 && [llength $bad_ties] == 0}] \
  "spares: inputs on their own cluster's ties, outputs free ([llength $bad_ties] pins not: [lrange $bad_ties 0 4])"

# Cluster centres, each the middle of the box around its cells.
set centres {}
dict for {cluster insts} $clusters {
  set x1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

set limit [expr {round($spare_distance * $dbu)}]
set registers 0
set far {}
set worst 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set is_register 0
  foreach pattern $register_patterns {
    if {[string match $pattern $master]} {
      set is_register 1
    }
  }
  if {!$is_register} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest < 0 || $nearest > $limit} {
    lappend far [$inst getName]
  }
}
verdict [expr {$registers > 0 && $cluster_count > 0 && [llength $far] == 0}] \
  [format "spares: every register within %.0f um of a cluster (%d registers, farthest %.1f um, %d beyond: %s)" \
    $spare_distance $registers [expr {$worst / double($dbu)}] [llength $far] [lrange $far 0 4]]

# Excluded areas: the monitor keep-out, each SRAM with its halo, and the column gap between the two
# SRAM columns, which carries the banks' buses.
set excluded [list [concat $keepout keep-out]]
set halo [expr {round($sram_row_halo * $dbu)}]
set column_west [lsort -integer -unique [lmap macro $macros {[$macro getBBox] xMin}]]
foreach macro $macros {
  set box [$macro getBBox]
  lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
if {[llength $column_west] == 2} {
  set gap_west [lindex $column_west 0]
  foreach macro $macros {
    if {[[$macro getBBox] xMin] == [lindex $column_west 0]} {
      set gap_west [expr {max($gap_west, [[$macro getBBox] xMax])}]
    }
  }
  lappend excluded [list $gap_west [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]] \
    [lindex $column_west 1] [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]] column-gap]
}
set intruding {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach area $excluded {
      if {[overlaps $box {*}[lrange $area 0 3]]} {
        lappend intruding "[$inst getName]:[lindex $area 4]"
      }
    }
  }
}
verdict [expr {$cluster_count > 0 && [llength $column_west] == 2 && [llength $intruding] == 0}] \
  "spares: no spare in the keep-out, an SRAM halo or the column gap ([llength $column_west] SRAM columns; inside: [lrange $intruding 0 4])"

# VERDICT
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
