set_thread_count $::env(THREADS)

# timing views: setup at the slow corner, hold at the slow and the fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um; the tree runs on M4 to M6, so estimate it with M5
set_wire_rc -clock -layer M5

proc read_constraints {sdc} {
    # a name in the constraints that matches nothing only warns in OpenSTA, so make it fatal
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
    if {[llength $misses]} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
}

proc write_stage_report {stage lines} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set report [open [file join $::env(REPORT_DIR) $stage.txt] w]
    puts $report "stage $stage"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $report [format "wns_setup_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $report [format "tns_setup_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts $report [format "wns_hold_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $report [format "tns_hold_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts $report "cells $cells"
    puts $report [format "utilization_pct %.1f" [expr {100 * $used / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]]
    foreach line $lines {
        puts $report $line
    }
    close $report
}
