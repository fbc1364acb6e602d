# SETTINGS
# A site is kept for registers within 190 um (Manhattan), 10 um inside the 200 um bound, so that
# repair and the final legalization can still move a register a little.
set spare_reach 190.0
# Thirteen cells a cluster: the twelve gates that one link's change of release 1.2 took, and a
# register. An inverter drives a long wire in place of a buffer (4.3 against 2.2 kohm at the slow
# corner), and a mux2 with an inverter makes an exclusive OR.
set spare_mix {
  sg13g2_inv_1    2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   1
  sg13g2_nand3_1  1
  sg13g2_nor3_1   1
  sg13g2_nand4_1  1
  sg13g2_nor4_1   1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_mux2_1   1
  sg13g2_dfrbp_1  1
}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
# The spare flop's reset is held inactive; every other input, the clock too, is tied low.
set spare_high_pins {sg13g2_dfrbp_1 RESET_B}
set spare_cluster_rows 3
set spare_cover_step 10.0
# The first rows at an SRAM's pins hold its capture registers, so clusters keep that much further
# from an SRAM's pin edge than its halo.
set spare_sram_clearance 10.0
# Rows run through the column gap where it crosses the channels, so detailed placement can push a
# spare into it. Sites keep this far from the gap to leave room for that.
set spare_gap_allowance 5.0

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

proc spare_um {value} {
  return [expr {round($value * $::spare_dbu)}]
}

proc spare_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

# EXCLUDED AREAS
# Hard placement blockages (the monitor keep-out), the SRAMs with their halo and clearance, and
# the column gap between the two SRAM columns, which carries every bank's bus north to the run
# former over the whole height of the block.
set spare_excluded {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend spare_excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
}

set spare_srams {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spare_srams $inst
  }
}
set halo [spare_um $sram_row_halo]
set clearance [spare_um $spare_sram_clearance]
set column_west {}
foreach sram $spare_srams {
  set box [$sram getBBox]
  set pins_up [expr {[$sram getOrient] eq "MX"}]
  lappend spare_excluded [list [expr {[$box xMin] - $halo}] \
    [expr {[$box yMin] - $halo - ($pins_up ? 0 : $clearance)}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo + ($pins_up ? $clearance : 0)}] sram]
  lappend column_west [$box xMin]
}
set column_west [lsort -integer -unique $column_west]
if {[llength $column_west] != 2} {
  error "spares: SRAMs stand in [llength $column_west] columns, not two"
}
set gap_west [lindex $column_west 0]
set gap_east [lindex $column_west 1]
set block_south {}
set block_north {}
foreach sram $spare_srams {
  set box [$sram getBBox]
  if {[$box xMin] == [lindex $column_west 0]} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  }
  lappend block_south [$box yMin]
  lappend block_north [$box yMax]
}
set allowance [spare_um $spare_gap_allowance]
lappend spare_excluded [list [expr {$gap_west - $allowance}] [tcl::mathfunc::min {*}$block_south] \
  [expr {$gap_east + $allowance}] [tcl::mathfunc::max {*}$block_north] bus_channel]

# ROWS
# Row segments by their lower edge, for finding the rows under a cluster.
set spare_row_height 0
set spare_site_width 0
set spare_rows [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set spare_row_height [[$row getSite] getHeight]
  set spare_site_width [[$row getSite] getWidth]
}

set spare_cells {}
dict for {master_name count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $master_name $index]
  }
}
lappend spare_cells [list [lindex $spare_tie_low 0] 0] [list [lindex $spare_tie_high 0] 0]

# Cells go to the rows widest first, each to the row with the least width so far.
set spare_row_cells [lrepeat $spare_cluster_rows {}]
set spare_row_widths [lrepeat $spare_cluster_rows 0]
foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[[$::spare_db findMaster [lindex $a 0]] getWidth] - [[$::spare_db findMaster [lindex $b 0]] getWidth]}
  }}} $spare_cells] {
  set width [[$spare_db findMaster [lindex $cell 0]] getWidth]
  set row 0
  for {set index 1} {$index < $spare_cluster_rows} {incr index} {
    if {[lindex $spare_row_widths $index] < [lindex $spare_row_widths $row]} {
      set row $index
    }
  }
  lset spare_row_cells $row [concat [lindex $spare_row_cells $row] [list $cell]]
  lset spare_row_widths $row [expr {[lindex $spare_row_widths $row] + $width}]
}
set spare_width [expr {[tcl::mathfunc::max {*}$spare_row_widths] + 2 * $spare_site_width}]

# The first row line of a cluster centred at x y, and whether rows under it hold its width and
# it stays clear of every excluded area.
proc spare_first_row {x y} {
  set origin [$::spare_core yMin]
  set target [expr {$y - $::spare_cluster_rows * $::spare_row_height / 2 - $origin}]
  return [expr {$origin + round(double($target) / $::spare_row_height) * $::spare_row_height}]
}

proc spare_site_ok {x y} {
  set first [spare_first_row $x $y]
  set x1 [expr {$x - $::spare_width / 2}]
  set x2 [expr {$x + $::spare_width / 2}]
  for {set row 0} {$row < $::spare_cluster_rows} {incr row} {
    set line [expr {$first + $row * $::spare_row_height}]
    if {![dict exists $::spare_rows $line]} {
      return 0
    }
    set held 0
    foreach segment [dict get $::spare_rows $line] {
      if {[lindex $segment 0] <= $x1 && [lindex $segment 1] >= $x2} {
        set held 1
      }
    }
    if {!$held} {
      return 0
    }
  }
  set footprint [list $x1 $first $x2 [expr {$first + $::spare_cluster_rows * $::spare_row_height}]]
  foreach area $::spare_excluded {
    if {[spare_overlaps $footprint [lrange $area 0 3]]} {
      return 0
    }
  }
  return 1
}

# Sites clamped to the core's edge can fall on one another, so a site must clear every chosen one.
proc spare_clear_of {x y sites} {
  set first [spare_first_row $x $y]
  set footprint [list [expr {$x - $::spare_width / 2}] $first [expr {$x + $::spare_width / 2}] \
    [expr {$first + $::spare_cluster_rows * $::spare_row_height}]]
  foreach site $sites {
    lassign $site other_x other_y
    set other_first [spare_first_row $other_x $other_y]
    set other [list [expr {$other_x - $::spare_width / 2 - $::spare_site_width}] $other_first \
      [expr {$other_x + $::spare_width / 2 + $::spare_site_width}] \
      [expr {$other_first + $::spare_cluster_rows * $::spare_row_height}]]
    if {[spare_overlaps $footprint $other]} {
      return 0
    }
  }
  return 1
}

# REGISTERS
# Every register of the core, in buckets of the reach, by the centre of its cell. Legalization
# moves some registers far from where global placement left them (a link receiver's register by
# the west pads ended 277 um from its nearest cluster), so they are taken where a trial
# legalization puts them, and every cell then goes back to its place.
set spare_saved {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend spare_saved [list $inst {*}[$inst getLocation] [$inst getOrient]]
  }
}
detailed_placement

set reach [spare_um $spare_reach]
array unset spare_bucket
set spare_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend spare_registers [list $x $y]
  lappend spare_bucket([expr {$x / $reach}],[expr {$y / $reach}]) [expr {[llength $spare_registers] - 1}]
}

foreach entry $spare_saved {
  lassign $entry inst x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Registers within reach of x y, by their index.
proc spare_near {x y} {
  set found {}
  set i [expr {$x / $::reach}]
  set j [expr {$y / $::reach}]
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      if {![info exists ::spare_bucket([expr {$i + $di}],[expr {$j + $dj}])]} {
        continue
      }
      foreach index $::spare_bucket([expr {$i + $di}],[expr {$j + $dj}]) {
        lassign [lindex $::spare_registers $index] rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $::reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# COVER SITES
# Places where a cluster may stand: every 10 um along every row line, so that the gaps between
# SRAM rows are tried too.
set step [spare_um $spare_cover_step]
array unset spare_cover_bucket
set origin [$spare_core yMin]
set offset [expr {$spare_cluster_rows * $spare_row_height / 2}]
for {set line $origin} {$line < [$spare_core yMax]} {incr line $spare_row_height} {
  set y [expr {$line + $offset}]
  for {set x [expr {[$spare_core xMin] + $step / 2}]} {$x < [$spare_core xMax]} {incr x $step} {
    if {[spare_site_ok $x $y]} {
      lappend spare_cover_bucket([expr {$x / $reach}],[expr {$y / $reach}]) [list $x $y]
    }
  }
}

# SITES
# Sites stand on a checkerboard of the reach, whose diamonds of that Manhattan radius tile the
# core. A site is kept where registers lie within reach. Registers that no kept site reaches,
# where the lattice fell into an excluded area or ends at the core's edge, then get cover sites:
# each time the one that reaches most of them, among those that reach the first one left.
proc spare_choose_sites {x0 y0} {
  set core $::spare_core
  set reach $::reach
  set sites {}
  set covered [dict create]
  for {set j -1} {$y0 + $j * $reach < [$core yMax]} {incr j} {
    for {set i [expr {-1 - ($j % 2)}]} {$x0 + $i * $reach < [$core xMax]} {incr i 2} {
      set x [expr {min(max($x0 + $i * $reach, [$core xMin] + $::spare_width), [$core xMax] - $::spare_width)}]
      set y [expr {min(max($y0 + $j * $reach, [$core yMin] + $::spare_width), [$core yMax] - $::spare_width)}]
      if {![spare_site_ok $x $y] || ![spare_clear_of $x $y $sites]} {
        continue
      }
      set near [spare_near $x $y]
      if {[llength $near] == 0} {
        continue
      }
      lappend sites [list $x $y]
      foreach index $near {
        dict set covered $index 1
      }
    }
  }

  set uncovered {}
  for {set index 0} {$index < [llength $::spare_registers]} {incr index} {
    if {![dict exists $covered $index]} {
      lappend uncovered $index
    }
  }
  while {[llength $uncovered] > 0} {
    lassign [lindex $::spare_registers [lindex $uncovered 0]] rx ry
    set best ""
    set best_count 0
    for {set i [expr {$rx / $reach - 1}]} {$i <= $rx / $reach + 1} {incr i} {
      for {set j [expr {$ry / $reach - 1}]} {$j <= $ry / $reach + 1} {incr j} {
        if {![info exists ::spare_cover_bucket($i,$j)]} {
          continue
        }
        foreach site $::spare_cover_bucket($i,$j) {
          lassign $site x y
          if {abs($x - $rx) + abs($y - $ry) > $reach || ![spare_clear_of $x $y $sites]} {
            continue
          }
          set count 0
          foreach index [spare_near $x $y] {
            if {![dict exists $covered $index]} {
              incr count
            }
          }
          if {$count > $best_count} {
            set best $site
            set best_count $count
          }
        }
      }
    }
    if {$best eq ""} {
      error [format "spares: no site can reach the register at (%.1f %.1f)" \
        [expr {$rx / double($::spare_dbu)}] [expr {$ry / double($::spare_dbu)}]]
    }
    lappend sites $best
    foreach index [spare_near {*}$best] {
      dict set covered $index 1
    }
    set uncovered [lmap index $uncovered {expr {[dict exists $covered $index] ? [continue] : $index}}]
  }

  # A site whose registers all lie within reach of others is dropped, fewest registers first.
  set reaches [dict create]
  set members [dict create]
  foreach site $sites {
    dict set members $site [spare_near {*}$site]
    foreach index [dict get $members $site] {
      dict incr reaches $index
    }
  }
  set kept {}
  set order [lmap site $sites {list [llength [dict get $members $site]] $site}]
  foreach entry [lsort -integer -index 0 $order] {
    set site [lindex $entry 1]
    set needed 0
    foreach index [dict get $members $site] {
      if {[dict get $reaches $index] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
    } else {
      foreach index [dict get $members $site] {
        dict incr reaches $index -1
      }
    }
  }
  return $kept
}

# The lattice is tried at four offsets in each axis, and the one that needs fewest sites kept.
set spare_sites {}
foreach x_share {0 0.25 0.5 0.75} {
  foreach y_share {0 0.25 0.5 0.75} {
    set x0 [expr {[$spare_core xMin] + round($x_share * $reach)}]
    set y0 [expr {[$spare_core yMin] + round($y_share * $reach)}]
    set sites [spare_choose_sites $x0 $y0]
    if {[llength $spare_sites] == 0 || [llength $sites] < [llength $spare_sites]} {
      set spare_sites $sites
    }
  }
}

# CLUSTERS
# Numbered from the south-west, row by row. Each cluster is laid legally in three rows around its
# site and held there, so that detailed placement moves other cells out of its way rather than
# pushing a spare into the column gap.
set spare_sites [lsort -integer -index 0 $spare_sites]
set spare_sites [lsort -integer -index 1 $spare_sites]
set spare_counts [dict create]
set cluster 0
foreach site $spare_sites {
  lassign $site x y
  set prefix [format spare_%03d $cluster]
  set low_net [odb::dbNet_create $spare_block ${prefix}_low]
  set high_net [odb::dbNet_create $spare_block ${prefix}_high]
  set first [spare_first_row $x $y]

  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set line [expr {$first + $row * $spare_row_height}]
    foreach segment [dict get $spare_rows $line] {
      lassign $segment row_west row_east orientation
      if {$row_west <= $x - $spare_width / 2 && $row_east >= $x + $spare_width / 2} {
        break
      }
    }
    set left [expr {$x - [lindex $spare_row_widths $row] / 2}]
    set left [expr {$row_west + (($left - $row_west) / $spare_site_width) * $spare_site_width}]

    foreach cell [lindex $spare_row_cells $row] {
      lassign $cell master_name index
      set master [$spare_db findMaster $master_name]
      set suffix [string range $master_name [string length sg13g2_] end]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_${suffix}_$index]
      $inst setOrient $orientation
      $inst setLocation $left $line
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]

      if {$master_name eq [lindex $spare_tie_low 0]} {
        [$inst findITerm [lindex $spare_tie_low 1]] connect $low_net
      } elseif {$master_name eq [lindex $spare_tie_high 0]} {
        [$inst findITerm [lindex $spare_tie_high 1]] connect $high_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {[dict exists $spare_high_pins $master_name] && [dict get $spare_high_pins $master_name] eq $pin} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
        dict incr spare_counts $suffix
      }
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr cluster
}

set spare_total 0
dict for {kind count} $spare_counts {
  incr spare_total $count
}
puts "spares: $cluster clusters, $spare_total cells ([join [lmap {kind count} $spare_counts {string cat $kind " " $count}] {, }]), $cluster tie pairs, reach $spare_reach um"
