set_thread_count $::env(THREADS)

# one corner a session, so that a view never mixes corners
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FUNC_SDC)

# the clock ports' driver would be counted into every arc of the timing model
set_drive 0 [get_ports {core_clk fabric_clk}]

# parasitics of the routed layout
if {[[ord::get_db_block] designIsRouted 0]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef [file join $views bpu_$corner.spef]
}
write_timing_model -library_name bpu_$corner [file join $views bpu_$corner.lib]

# corner-free views, written with the slow corner
if {$corner eq "slow"} {
    write_verilog [file join $views bpu.v]
    write_abstract_lef -bloat_occupied_layers [file join $views bpu.lef]
    write_sdc -no_timestamp [file join $views bpu.sdc]
}
