source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# fill every gap in the rows; decap cells are left out, since added after routing they can break spacing to wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of the fill and of every cell that repair added
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# timing on extracted wires; extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname [file rootname $::env(OUTPUT_DB)]].spef
write_spef $spef
file delete $::env(DESIGN).totCap

# a SPEF read without a corner serves only the first, so each corner reads it
read_spef -corner slow $spef
read_spef -corner fast $spef

# report, with the router's markers
set lines {}
set channel [open [file join $::env(REPORT_DIR) 6_3_route.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^drc_} $line]} {
        lappend lines $line
    }
}
close $channel
write_stage_report 6_final $lines
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area
