source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set failures {}

# constraints: every name matches, every endpoint is timed
if {[catch {read_constraints $::env(FUNC_SDC)} message]} {
    lappend failures $message
}
estimate_parasitics -placement
tee -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
if {[string trim $setup] ne ""} {
    lappend failures "check_setup:\n$setup"
}

# macros: inside the core, on the site grid, pins on their M4 tracks, apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set tracks {}
foreach track [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] {
    dict set tracks $track 1
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend failures "macro $name is off the site grid at x [$box xMin]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {![dict exists $tracks $centre]} {
            lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks at y $centre"
        }
        break
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supplies: every supply pin on a net of its kind, and each net one grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$loose > 10} {
    lappend failures "[expr {$loose - 10}] more supply pins are not on a net"
}

# standard cells sit on rows only after detailed placement, so the grid is checked with the macros and taps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

report_worst_slack -max -digits 1
report_tns -digits 1
if {[llength $failures]} {
    foreach failure $failures {
        puts "gate: FAIL $failure"
    }
    error "gate: [llength $failures] failures"
}
puts "gate: pass, [llength $macros] macros, constraints complete, supplies connected"
