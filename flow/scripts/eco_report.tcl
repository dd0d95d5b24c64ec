source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# the repair's figures, then the router's markers counted by rule
set channel [open [file join $::env(REPORT_DIR) 6_4_eco_repair.txt]]
set lines [split [string trim [read $channel]] \n]
close $channel
set rules {}
set channel [open [file join $::env(REPORT_DIR) 6_4_eco_drc.rpt]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> rule]} {
        dict incr rules $rule
    }
}
close $channel

# The held wires are fixed metal to the router, so markers between two of them, which the route stage
# reported, are not counted here again.
lappend lines "eco_drc_violations [tcl::mathop::+ 0 {*}[dict values $rules]]"
dict for {rule count} $rules {
    lappend lines "eco_drc_rule $rule $count"
}

# extracted again from the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname [file rootname $::env(INPUT_DB)]].spef
write_spef $spef
file delete $::env(DESIGN).totCap
read_spef -corner slow $spef
read_spef -corner fast $spef

# report
write_stage_report 6_4_eco $lines
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area
