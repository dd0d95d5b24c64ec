read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# register file column
set register_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend register_files $inst
    }
}
set column_left [tcl::mathfunc::min {*}[lmap inst $register_files {[$inst getBBox] xMin}]]
set column_right [tcl::mathfunc::max {*}[lmap inst $register_files {[$inst getBBox] xMax}]]
set dbu [$block getDbUnitsPerMicron]
set column_center [expr {($column_left + $column_right) / 2.0 / $dbu}]

# pdngen keeps a macro's grid out of the halos of the macros beside it, which strips the stacked
# register files of their end stripes. Their halos are lifted while the grid is defined and built.
set register_file_halos {}
foreach inst $register_files {
    set halo [$inst getHalo]
    lappend register_file_halos [list $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    $inst setHalo 0 0 0 0 false
}

# core grid: rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# The register files draw the most current per area, and the regular M7 pins pass beside their
# column. One more pin pair runs over the column's middle; the offset is its first strap's center.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_offset [expr {round(($column_center - (0.544 + 0.416) / 2 - $core_left) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset $column_offset -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default M6 to M7 via array breaks the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply stripes meet the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# register files: M5 straps at a fifth of the core pitch, since at 5.4 um a 6 um wide macro gets
# one strap per net and drops its supply over a few vias
define_pdn_grid -name register_files -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# halos back
foreach entry $register_file_halos {
    [lindex $entry 0] setHalo {*}[lrange $entry 1 end] false
}

# every supply pin on its net, every net whole
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
