source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# The incremental global router works only on routes that it holds in memory, and without them its end does
# nothing, so the design is routed globally once more with the stage's settings. Detailed wires stay as they are.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50

# Parasitics come from the routed layout's SPEF, read after the global route, which replaces them. Extracting
# here would drop the router's patches from the database that this stage writes. Placement estimates go first,
# so that the nets which repair changes get an estimate; without one they are timed with wire load models
# (EST-0027), which the kit does not have.
estimate_parasitics -placement
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)
proc slack_figures {stage} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s_wns_setup_%s_ps %.1f" $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        lappend lines [format "%s_wns_hold_%s_ps %.1f" $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $lines
}
set lines [slack_figures before]
puts [join $lines \n]

# each cell's master and each net's pins before repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_of {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_of [$net getName] [net_pins $net]
    }
}

# Repair on the routed wires: slew and capacitance, the worst setup paths, then hold at both corners. The
# global router follows every change, so that the touched nets get new guides.
global_route -start_incremental
# Run r3's sign-off found 13 pins over the 0.32 ns slew limit at SS, most at the inputs of chained input hold
# cells, so slew and capacitance keep the global route's 10% margin here too.
repair_design -slew_margin 10 -cap_margin 10
# Changed nets are timed on placement estimates until the held route has wired them, and in run r5 the worst
# path repaired to +0.2 ps ended at -12.6 ps once routed, so setup is repaired to a 20 ps margin on every
# violating endpoint.
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_gate_cloning -max_iterations 50
repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -max_iterations 100

# Cells that repair left alone are LOCKED while the new and resized ones are legalized, so that only those move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps a net's old wires, so every net whose pins changed, or whose cells were resized or moved,
# loses them here and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_of $name] || [dict get $pins_of $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Nets at the route stage's markers are routed again as well, since the held route sees only the nets it routes.
set markers 0
set channel [open [file join $::env(REPORT_DIR) 6_3_route_drc.rpt]]
while {[gets $channel line] >= 0} {
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name $net
            incr markers
        }
    }
}
close $channel
puts "route_eco: $markers nets at the route stage's markers"

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "route_eco: [dict size $touched] nets touched, $rerouted of them had wires, $added cells added"
lappend lines "eco_nets_touched [dict size $touched]" "eco_cells_added $added"

global_route -end_incremental -congestion_report_file [file join $::env(REPORT_DIR) 6_4_eco_congestion.rpt]

# The touched nets go to the held route, and the repair's figures to the stage report.
set channel [open $::env(ROUTED_NETS) w]
puts $channel [join [dict keys $touched] \n]
close $channel
set channel [open [file join $::env(REPORT_DIR) 6_4_eco_repair.txt] w]
puts $channel [join $lines \n]
close $channel
write_db $::env(OUTPUT_DB)
