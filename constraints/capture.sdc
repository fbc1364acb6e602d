set timing_mode capture
source [file join [file dirname [info script]] hcs_chip.sdc]
