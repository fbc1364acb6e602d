# INPUTS
foreach name {HANDOFF_DIR CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set liberty_dir $::env(HANDOFF_DIR)/liberty
set model_corner $::env(CORNER)

# CONSTRAINTS WITHOUT THE BOARD DRIVER
# The model would count the board's driving cell into every arc, so the constraints are read from
# a copy without set_driving_cell. The copy keeps the folder's other files, which the modes source.
set sdc_copy $liberty_dir/sdc_$model_corner
file delete -force $sdc_copy
file mkdir $sdc_copy
set removed 0
foreach sdc [glob constraints/*.sdc] {
  set source [open $sdc]
  set target [open $sdc_copy/[file tail $sdc] w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr removed
      continue
    }
    puts $target $line
  }
  close $source
  close $target
}
if {$removed == 0} {
  error "no set_driving_cell line found in constraints/, so the copy would equal the original"
}
puts "constraints copied to $sdc_copy without $removed set_driving_cell lines"
set ::env(SDC) $sdc_copy/func.sdc

source scripts/timing_corner.tcl

write_sdc $sdc_copy/as_read.sdc
if {![catch {exec grep -c {^set_driving_cell} $sdc_copy/as_read.sdc}]} {
  error "the constraints as read still set a driving cell"
}

# MODEL
set model_file $liberty_dir/${design_top}_$model_corner.lib
write_timing_model -library_name ${design_top}_$model_corner -cell_name $design_top $model_file
if {![file exists $model_file] || [file size $model_file] == 0} {
  error "$model_file was not written or is empty"
}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set pins [exec grep -c {^\s*pin\s*(} $model_file]
if {$pins != $ports} {
  error "$model_file holds $pins pins for $ports signal ports"
}
puts "written: $model_file [file size $model_file] bytes, $pins pins"
