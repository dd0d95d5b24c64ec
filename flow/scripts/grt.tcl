source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Pin access on M2 is the densest part of the router's work, so M2 keeps more headroom than the layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25

# global route, stopped on any overflow
proc final_overflow {log} {
    set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $log]
    if {![llength $totals]} {
        error "grt: the router printed no usage table"
    }
    return [lindex $totals end]
}
set congestion [file join $::env(REPORT_DIR) 6_2_congestion.rpt]
tee -variable routing [list global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion -verbose]
set overflow [final_overflow $routing]
if {$overflow > 0} {
    write_db [file rootname [file rootname $::env(OUTPUT_DB)]]_overflow.odb
    error "grt: global route overflows on $overflow gcell edges, see $congestion"
}

estimate_parasitics -global_routing
global_route -start_incremental

# Slew and capacitance against the routed wires, with the scan controls' case analysis lifted as in placement.
# Run r1's sign-off found 37 clock-gate scan-enable pins at up to 0.394 ns (limit 0.32), which no stage after
# placement had repaired, and run r2's estimate left a 97-pin net at 0.326 ns, so capacitance carries a 10% margin.
# The estimate is low on resistive nets: run r9's net9613 was estimated here at 0.267 ns and extracted after the
# detailed route at 0.355 ns, 1.33 times as much. The route repair stage repairs extracted slews to 0.288 ns (the
# limit less 10%), so this stage aims at 0.288 / 1.33 = 0.217 ns, a 32% margin, rounded up to 35%.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 35 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup to the margin on the routed estimates, with sizing, buffering and cloning, then hold at both corners.
# Only the slew repair of extracted wires follows the detailed route, so this pass must leave the margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -max_iterations 100
# Hold repair may use the kit's delay cells, which the *xp* pattern of DONT_USE bars. With BUFx2 alone it took
# 4,534 buffers after the tree and left -35 ps at FF (run be1); with the delay cells hold closed at both corners.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -max_iterations 100

# Inputs keep a wider hold margin than the rest. An input's hold check compares its capture register with the
# register at the mean clock arrival, often across the die (the refill registers are clocked about 54 ps after it
# at SS), and refill inputs ended at -11.4 ps at FF in run a0's sign-off, where this stage repairs hold to 8 ps.
# Each register pin that an input reaches with less than 30 ps of hold slack gets a delay cell in front of it,
# where its setup slack can spare the cell. The cells are the kit's RVT ones, the slowest flavor.
set input_hold_margin 30
set input_hold_cells 0
foreach cell {HB2xp67 HB2xp67 HB1xp67} {
    set pins {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $input_hold_margin \
                          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$path_end pin]
    }
    set short {}
    foreach pin $pins {
        if {[get_property $pin slack_max] > 3 * $input_hold_margin} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    foreach pin $short {
        insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -net [get_nets -of_objects $pin] \
            -load_pins $pin -buffer_name input_hold_$input_hold_cells -net_name input_hold_$input_hold_cells
        incr input_hold_cells
    }
}
puts "grt: $input_hold_cells delay cells on input hold paths"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
tee -variable rerouting [list global_route -end_incremental -congestion_report_file $congestion -verbose]
set overflow [final_overflow $rerouting]
if {$overflow > 0} {
    error "grt: global route overflows on $overflow gcell edges after repair, see $congestion"
}
check_placement -verbose
estimate_parasitics -global_routing

# report
write_stage_report 6_2_grt [list "overflow $overflow"]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area
write_db $::env(OUTPUT_DB)
