source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Detailed route on the global route's guides; only the route repair stage rewires after it. The router runs
# until no marker is left or until its own bound of 64 passes. Each pass's markers are written beside the final
# report, so the first passes can be read by layer and place.
set violations_file [file join $::env(REPORT_DIR) 6_3_route_drc.rpt]
detailed_route \
    -output_drc $violations_file \
    -drc_report_iter_step 1 \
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
