source [file join [file dirname [info script]] load_corners.tcl]
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# The tree builder would give the 21 macros a tree of their own, clocked well apart from the registers that
# drive their inputs. Their clock pins leave the clock nets here and join the register leaves after the tree.
set macro_pins {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach port [get_property $clock sources] {
        set net [$block findNet [get_name $port]]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins [list $iterm $clock_name]
                $iterm disconnect
            }
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# register tree: BUFx12 throughout, leaf clusters of about one register bank
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$::env(PRIMARY_TAG) \
    -buf_list BUFx12_ASAP7_75t_$::env(PRIMARY_TAG) \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# The tree builder does not cluster the small trees behind clock gates, and a return-stack entry's 51 registers
# lie beside their bits' read logic across the whole stack, so one leaf buffer there drove registers up to 47 um
# apart and the far ones saw 86 ps of clock slew at TT on estimated wires (run a0's sign-off found 115.8 ps on
# its routed leaves, against 60). Every leaf whose far register sees more than 35 ps at the slow corner is cut
# in two across its longer side, and the second half gets a copy of the leaf buffer; both sit at their half's
# centre, on the same parent net, so the registers keep their buffer depth. The limit is low because that leaf
# read 1.7 times its placement estimate after global route (148 against 86 ps).
set leaf_slew_limit 35
set split_index 0
estimate_parasitics -placement
set leaf_slew {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set slew [get_property $pin slew_max]
    if {$slew > $leaf_slew_limit && (![dict exists $leaf_slew $net] || [dict get $leaf_slew $net] < $slew)} {
        dict set leaf_slew $net $slew
    }
}
dict for {net slew} $leaf_slew {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaf [$driver getInst]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set twin [odb::dbInst_create $block [$leaf getMaster] clock_split_buffer_$split_index]
    set twin_net [odb::dbNet_create $block clock_split_$split_index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach entry [lrange $sinks $half end] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    foreach {inst group} [list $leaf [lrange $sinks 0 [expr {$half - 1}]] $twin [lrange $sinks $half end]] {
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    puts [format "cts: leaf %s at %.1f ps split, %d registers moved to clock_split_buffer_%d" \
        [$net getName] $slew [expr {[llength $sinks] - $half}] $split_index]
    incr split_index
}
puts "cts: $split_index leaves split"

# Each macro gets a buffer of its own beside its clock pins. Fed beside the nearest register leaf it was clocked
# about 90 ps after the registers that capture its read data (run be1), so it is fed MACRO_FEED_LEVELS buffer
# stages further up; that moves the macros' read paths from -63 to +55 ps and only shortens the index registers'
# path into the macros, which has most of a cycle.
proc clock_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return ""
        }
    }
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves [list $inst [clock_source [[$inst findITerm Y] getNet]]]
    }
}
set pins_of {}
foreach entry $macro_pins {
    lassign $entry iterm clock_name
    dict lappend pins_of [list [$iterm getInst] $clock_name] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::env(PRIMARY_TAG)]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {key iterms} $pins_of {
    lassign $key macro clock_name
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf inst source
        if {$source ne $clock_name} {
            continue
        }
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no $clock_name register leaf for [$macro getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $::env(MACRO_FEED_LEVELS)} {incr level} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on macro_clock_buffer_%d, fed beside %s %.1f um away" [$macro getName] $index \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
detailed_placement

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FUNC_SDC)
report_clock_skew -setup
report_clock_skew -hold

# Setup repair against the built tree, bounded to 300 moves: with both corners loaded and the port budgets
# referred to register clock pins it made fewer than 300 moves in 6 minutes on this block.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -max_iterations 300

# Hold repair at both corners, bounded to 300 moves. It may use the kit's delay cells, which the *xp* pattern of
# DONT_USE bars. With BUFx2 alone it took 4,534 buffers after the tree and left -35 ps at FF (run be1); with the
# delay cells hold closed at both corners.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -max_iterations 300
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set lines {}
foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
        lappend lines [format "latency_%s_%s_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
write_stage_report 6_1_cts $lines
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area
write_db $::env(OUTPUT_DB)
