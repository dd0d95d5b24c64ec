source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Detailed route on the global route's guides. Its first pass left 21,255 violations after 56 minutes on 8
# threads (run be1) and the second took about 75 minutes, so the router ends after the pass numbered
# ROUTE_ITERATIONS (the first is 0) and what is left is reported. Run a0 left 35 after pass 4.
set violations_file [file join $::env(REPORT_DIR) 6_3_route_drc.rpt]
detailed_route \
    -output_drc $violations_file \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

# the router's markers, counted by rule
set rules {}
set channel [open $violations_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> rule]} {
        dict incr rules $rule
    }
}
close $channel
set violations [tcl::mathop::+ 0 {*}[dict values $rules]]
set lines [list "drc_violations $violations"]
dict for {rule count} $rules {
    lappend lines "drc_rule $rule $count"
}
write_db $::env(OUTPUT_DB)

# Extraction drops the router's patches from the database in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname [file rootname $::env(OUTPUT_DB)]].spef
write_spef $spef
file delete $::env(DESIGN).totCap

# a SPEF read without a corner serves only the first, so each corner reads it
read_spef -corner slow $spef
read_spef -corner fast $spef

# report
write_stage_report 6_3_route $lines
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
