set_thread_count $::env(THREADS)

# timing views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl

proc read_constraints {sdc} {
    # a name in the constraints that matches nothing only warns in OpenSTA, so make it fatal
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
    if {[llength $misses]} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
}
