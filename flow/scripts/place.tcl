source [file join [file dirname [info script]] load.tcl]
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout. The resizer leaves constant nets alone, so with scan_en and
# scan_mode held by case analysis the 9,700 scan enables were never buffered and sign-off found their slew at 281 ns
# (run a0). The case analysis is lifted for this step only.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# The refill inputs run from the north edge to registers anywhere along the strip, and run r8's sign-off found one
# of their BUFx2 port buffers at 0.3201 ns of slew over a 124 um net that global route had estimated at 0.179 ns.
# Their 289 port buffers are therefore BUFx4.
foreach inst [get_cells input*] {
    set pin [get_pins -of_objects $inst -filter "direction == input"]
    if {[string match rf_in_* [get_full_name [get_nets -of_objects $pin]]]} {
        replace_cell $inst BUFx4_ASAP7_75t_L
    }
}
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# legal placement
detailed_placement

# setup repair at the slow corner, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# report: slack at the slow corner, utilization, cells and the SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set taps 0
set macros 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set die [$block getDieArea]
set report [open [file join $::env(REPORT_DIR) 5_place.txt] w]
puts $report "stage 5_place"
puts $report [format "wns_setup_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_setup_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization_pct %.1f" [expr {100 * $used / $core_area}]]
puts $report "cells $cells"
puts $report "taps $taps"
puts $report "macros $macros"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
write_db $::env(OUTPUT_DB)
