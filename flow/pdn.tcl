set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRAP PLACE
# Each VDD and VSS pair of TopMetal1 straps stands close together, VSS to the west, and the pairs
# repeat at the strap pitch. The offset keeps every strap as far as it can from the west and east
# edges of the SRAMs inside the core: a strap across an edge meets the SRAM grid's cuts to
# TopMetal1 with cuts of its own that overlap them. It is searched in steps of 0.01 um, the
# first of equal ones taken. The short rows in the gap between the SRAM columns must then reach
# a strap of each supply.
set core_area [$block getCoreArea]
set sram_edges {}
set sram_left {}
set sram_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_left [$box xMax]
    lappend sram_right [$box xMin]
    foreach x [list [$box xMin] [$box xMax]] {
      if {$x > [$core_area xMin] && $x < [$core_area xMax]} {
        lappend sram_edges [expr {$x / double($dbu)}]
      }
    }
  }
}
set sram_edges [lsort -unique -real $sram_edges]
set pair_span [expr {$top_strap_spacing + $top_strap_width}]
set top_strap_offset 0.0
set best_clearance -1.0
for {set step 0} {$step < round($top_strap_pitch * 100)} {incr step} {
  set offset [expr {$step / 100.0}]
  set clearance $top_strap_pitch
  foreach centre [list $offset [expr {$offset + $pair_span}]] {
    foreach edge $sram_edges {
      set distance [expr {fmod($core_origin + $centre - $edge, $top_strap_pitch)}]
      if {$distance < 0} {
        set distance [expr {$distance + $top_strap_pitch}]
      }
      set clearance [expr {min($clearance, $distance, $top_strap_pitch - $distance)}]
    }
  }
  if {$clearance > $best_clearance + 1e-9} {
    set best_clearance $clearance
    set top_strap_offset $offset
  }
}
set edge_clearance [expr {$best_clearance - $top_strap_width / 2.0}]
if {$edge_clearance < $sram_row_halo} {
  error [format "TopMetal1 straps come within %.2f um of an SRAM edge" $edge_clearance]
}
set gap_west [expr {[tcl::mathfunc::min {*}$sram_left] / double($dbu) + $sram_row_halo}]
set gap_east [expr {[tcl::mathfunc::max {*}$sram_right] / double($dbu) - $sram_row_halo}]
foreach {supply first} [list VSS $top_strap_offset VDD [expr {$top_strap_offset + $pair_span}]] {
  set reached 0
  for {set centre [expr {$core_origin + $first}]} {$centre < $gap_east} {set centre [expr {$centre + $top_strap_pitch}]} {
    if {$centre - $top_strap_width / 2.0 >= $gap_west && $centre + $top_strap_width / 2.0 <= $gap_east} {
      set reached 1
    }
  }
  if {!$reached} {
    error "No $supply strap over the rows between the SRAM columns"
  }
}
puts [format "TopMetal1 pairs at a pitch of %.2f um, offset %.2f um, straps %.2f um clear of the SRAM edges" \
  $top_strap_pitch $top_strap_offset $edge_clearance]

# CORE GRID
# The ring takes the supply from every pad through the pads' own core rails; Metal5 and
# TopMetal1 straps cross the core, and the cell rails join TopMetal1 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers TopMetal2 \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 \
  -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing $top_strap_spacing -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supplies run upright on Metal4, so Metal5 straps cross them and meet TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 \
  -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD CONNECTIONS
# The router's grid builder joins a ring to pads only on a layer that crosses the ring, so the
# straps from the ring to the pads' core rails are drawn here. Every pad carries both rails on
# TopMetal1, VSS nearer the core, and only the VDD pads bring VDD up to TopMetal2. VDD, the outer
# line, therefore runs on TopMetal2 to each VDD pad, and VSS leaves the inner line on TopMetal1,
# under the VDD line, to every pad, beside the straps and via stacks that cross the same band.
set tech [$db getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set core_box [$block getCoreArea]
set pad_vss_width [um 10.0]
set pad_vdd_width [um 30.0]
set pad_clearance [um 3.0]
set cut_pitch [um 1.96]
set cut_margin [um 0.95]

proc ring_box {net side} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set wide [expr {[$box getDX] > [$box getDY]}]
      switch $side {
        W { if {!$wide && [$box xMax] <= [$::core_box xMin]} { return $box } }
        E { if {!$wide && [$box xMin] >= [$::core_box xMax]} { return $box } }
        S { if {$wide && [$box yMax] <= [$::core_box yMin]} { return $box } }
        N { if {$wide && [$box yMin] >= [$::core_box yMax]} { return $box } }
      }
    }
  }
  error "No ring line of [$net getName] on side $side"
}

proc pin_box {inst pin_name layer} {
  set transform [$inst getTransform]
  set core_x [expr {([$::core_box xMin] + [$::core_box xMax]) / 2}]
  set core_y [expr {([$::core_box yMin] + [$::core_box yMax]) / 2}]
  set nearest ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set box [$shape getBox]
        $transform apply $box
        set distance [expr {abs([$box xCenter] - $core_x) + abs([$box yCenter] - $core_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $box
          set nearest_distance $distance
        }
      }
    }
  }
  return $nearest
}

# A strap runs across the band between the ring and the pad; along the pad edge it spans from
# low to high. Boxes are {x1 y1 x2 y2} in database units.
proc strap_box {side across_from across_to low high} {
  set from [expr {min($across_from, $across_to)}]
  set to [expr {max($across_from, $across_to)}]
  if {$side in {W E}} {
    return [list $from $low $to $high]
  }
  return [list $low $from $high $to]
}

proc overlaps {a b margin} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $margin && $bx1 < $ax2 + $margin && $ay1 < $by2 + $margin && $by1 < $ay2 + $margin}]
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
# Shapes of either net on TopMetal1 or in vias up to it, which a VSS strap and its cuts keep
# clear of: VDD to avoid a short, VSS to avoid notches and doubled cuts.
set top_metal1_shapes {}
foreach net [list $vdd_net $vss_net] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_layer [expr {[[$via getTopLayer] getRoutingLevel] >= [$top_metal1 getRoutingLevel]}]
      } else {
        set on_layer [expr {[$box getTechLayer] eq $top_metal1}]
      }
      if {$on_layer} {
        lappend top_metal1_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set vdd_swire [odb::dbSWire_create $vdd_net ROUTED]
set vss_swire [odb::dbSWire_create $vss_net ROUTED]
set vdd_pads 0
set vss_pads 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$bbox xMax] <= [$core_box xMin]} {
    set side W
  } elseif {[$bbox xMin] >= [$core_box xMax]} {
    set side E
  } elseif {[$bbox yMax] <= [$core_box yMin]} {
    set side S
  } else {
    set side N
  }
  if {$side in {W E}} {
    set pad_low [$bbox yMin]
    set pad_high [$bbox yMax]
  } else {
    set pad_low [$bbox xMin]
    set pad_high [$bbox xMax]
  }
  set pad_middle [expr {($pad_low + $pad_high) / 2}]

  # Coordinates across the band, from the core outwards, are read off the ring line and the rail.
  set vdd_ring [ring_box $vdd_net $side]
  set vss_ring [ring_box $vss_net $side]
  set vdd_rail [pin_box $inst vdd $top_metal2]
  set vss_rail [pin_box $inst vss $top_metal1]
  if {$vss_rail eq ""} {
    error "[$inst getName] has no VSS rail on TopMetal1"
  }
  switch $side {
    W { set vss_span [list [$vss_rail xMin] [$vss_ring xMax]] }
    E { set vss_span [list [$vss_ring xMin] [$vss_rail xMax]] }
    S { set vss_span [list [$vss_rail yMin] [$vss_ring yMax]] }
    N { set vss_span [list [$vss_ring yMin] [$vss_rail yMax]] }
  }

  if {$vdd_rail ne ""} {
    switch $side {
      W { set vdd_span [list [$vdd_rail xMin] [$vdd_ring xMax]] }
      E { set vdd_span [list [$vdd_ring xMin] [$vdd_rail xMax]] }
      S { set vdd_span [list [$vdd_rail yMin] [$vdd_ring yMax]] }
      N { set vdd_span [list [$vdd_ring yMin] [$vdd_rail yMax]] }
    }
    set half [expr {$pad_vdd_width / 2}]
    lassign [strap_box $side {*}$vdd_span [expr {$pad_middle - $half}] [expr {$pad_middle + $half}]] x1 y1 x2 y2
    odb::dbSBox_create $vdd_swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
    incr vdd_pads
  }

  set vss_box {}
  set half [expr {$pad_vss_width / 2}]
  for {set shift 0} {$shift < ($pad_high - $pad_low) / 2 - $half} {incr shift [um 1.0]} {
    foreach center [list [expr {$pad_middle - $shift}] [expr {$pad_middle + $shift}]] {
      set candidate [strap_box $side {*}$vss_span [expr {$center - $half}] [expr {$center + $half}]]
      set free 1
      foreach obstacle $top_metal1_shapes {
        if {[overlaps $candidate $obstacle $pad_clearance]} {
          set free 0
          break
        }
      }
      if {$free} {
        set vss_box $candidate
        break
      }
    }
    if {$vss_box ne ""} {
      break
    }
  }
  if {$vss_box eq ""} {
    error "No room for the VSS strap of [$inst getName]"
  }
  lassign $vss_box x1 y1 x2 y2
  odb::dbSBox_create $vss_swire $top_metal1 $x1 $y1 $x2 $y2 STRIPE

  set x_from [expr {max($x1, [$vss_ring xMin]) + $cut_margin}]
  set x_to [expr {min($x2, [$vss_ring xMax]) - $cut_margin}]
  set y_from [expr {max($y1, [$vss_ring yMin]) + $cut_margin}]
  set y_to [expr {min($y2, [$vss_ring yMax]) - $cut_margin}]
  for {set x $x_from} {$x <= $x_to} {incr x $cut_pitch} {
    for {set y $y_from} {$y <= $y_to} {incr y $cut_pitch} {
      odb::dbSBox_create $vss_swire $top_via2 $x $y STRIPE
    }
  }
  incr vss_pads
}
puts "Pad connections: VDD ring to $vdd_pads pads, VSS ring to $vss_pads pads"

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
