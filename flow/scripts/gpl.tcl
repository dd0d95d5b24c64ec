source [file join [file dirname [info script]] load.tcl]
read_constraints $::env(FUNC_SDC)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUTPUT_DB)
