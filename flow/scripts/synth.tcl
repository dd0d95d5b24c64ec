yosys -import

set top $::env(DESIGN)
set output $::env(SYNTH_NETLIST)
set reports $::env(REPORT_DIR)
file mkdir $reports [file dirname $output]

# liberty, decompressed at run time because abc reads no gzip
set lib_dir [file join [file dirname $output] lib]
file mkdir $lib_dir
set liberty {}
foreach source $::env(SLOW_LIBS) {
    set name [file tail [file rootname $source]]
    if {[file extension $source] ne ".gz"} {
        set name [file tail $source]
    }
    set copy [file join $lib_dir $name]
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $copy
    } else {
        file copy -force $source $copy
    }
    lappend liberty $copy
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# macros and instantiated cells as black boxes
foreach lib [concat $::env(MACRO_LIBS) $liberty] {
    read_liberty -lib $lib
}

# rtl, leaving out simulation models of the macros
set sources {}
foreach file $::env(RTL_FILES) {
    set text [read [set channel [open $file]]]
    close $channel
    set model 0
    foreach macro $::env(SYNTH_EXCLUDE) {
        if {[regexp "(^|\n)\\s*module\\s+$macro\\M" $text]} {
            set model 1
        }
    }
    if {!$model} {
        lappend sources $file
    }
}
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $setting
}
read_slang --top $top {*}$parameters {*}$sources
hierarchy -check -top $top

# generic synthesis; registers are named inside their modules, then flattened
synth -top $top -noabc
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -full -purge

# flops from the first flavor; no adder map
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# logic mapped for delay
set constraints [file join [file dirname $output] abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD)"
close $channel
set abc_liberty {}
foreach lib $liberty {
    lappend abc_liberty -liberty $lib
}
abc -D $::env(SYNTH_PERIOD) -constr $constraints {*}$abc_liberty {*}$dont_use
opt_clean -purge

# constants and feedthroughs
setundef -zero
splitnets
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

check -assert -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $output
