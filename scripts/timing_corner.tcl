# INPUTS
source flow/settings.tcl
set_thread_count $thread_count

foreach name {DATABASE CORNER LIBERTY SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
set corner_libs $::env(LIBERTY)
set spef_file $::env(SPEF)
set mode_sdc $::env(SDC)
foreach input [concat $corner_libs [list $::env(DATABASE) $spef_file $mode_sdc]] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}

# CELLS AND LAYOUT
# Only this corner's Liberty files are read. With several corners loaded, the timer takes a divided
# clock's latency from the slow corner at the fast one too, which hides hold misses.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty $corner_libs {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, so that the port loads are timed with it.
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef_file
