set_thread_count $::env(THREADS)

# one corner and one mode a session: with several corners loaded, the fast view took the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
if {![[ord::get_db_block] designIsRouted 1]} {
    error "views: $::env(INPUT_DB) is not fully routed"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The driving cell of a clock port would be counted into every arc of the timing model, and set_drive 0 does
# not remove it, so the constraints are read with the driving cells of the clock sources left out.
rename ::sta::set_drive_cell_cmd ::sta::constraints_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {library cell port args} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $port]} {
                return
            }
        }
    }
    ::sta::constraints_set_drive_cell_cmd $library $cell $port {*}$args
}

# clocks propagated through the built tree, port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# corner-free views, written in the SS session before extraction, which drops the router's patches
if {$corner eq "ss"} {
    write_sdc -no_timestamp [file join $views bpu_$mode.sdc]
    if {$mode eq "func"} {
        write_verilog -remove_cells [split $::env(FILL_CELLS)] [file join $views bpu.v]
        write_abstract_lef -bloat_occupied_layers [file join $views bpu.lef]
    }
}

# Parasitics and the timing model, in functional mode only. The kit's rule file holds one extraction model, so the
# SPEF of every corner is the same extraction, and the cell libraries alone set the corner of the timing model.
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join $views bpu_$corner.spef]
    write_spef $spef
    file delete $::env(DESIGN).totCap
    read_spef $spef
    write_timing_model -library_name bpu_$corner [file join $views bpu_$corner.lib]
}
report_checks -path_delay min_max -format full_clock_expanded -digits 1
