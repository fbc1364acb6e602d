# Grid trial: the finished layout's supply grid drawn again with other TopMetal1 strap settings,
# for the static drop estimate alone. The signal wiring is taken out, since the estimate reads
# none of it, and the grid is drawn by the floorplan's own script, so the trial differs from the
# layout in the settings given and nothing else. The DEF written is not a layout: its grid may
# cross signal wiring that a real build would route around.
#
# CHECK_DEF    finished layout to start from
# TRIAL_DEF    DEF to write
# TRIAL_PITCH, TRIAL_WIDTH, TRIAL_COLUMNS
#              TopMetal1 pair pitch and strap width (um) and the cuts across a cell rail's stacked
#              via; each one left out keeps the flow's setting
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
set core_origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set top_strap_pitch [setting TRIAL_PITCH $top_strap_pitch]
set top_strap_width [setting TRIAL_WIDTH $top_strap_width]
set rail_stack_columns [setting TRIAL_COLUMNS $rail_stack_columns]
puts [format "grid trial: TopMetal1 pairs at %.2f um, straps %.2f um wide, rail stacks %d cuts across" \
  $top_strap_pitch $top_strap_width $rail_stack_columns]

foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source flow/pdn.tcl
write_def $::env(TRIAL_DEF)
