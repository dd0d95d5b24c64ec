set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# functional mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk: east, fetch unit
set_input_delay {*}$core -max 400 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 450 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# core_clk: west, direction predictor
set_input_delay {*}$core -max 500 $predictor_inputs
set_input_delay {*}$core -min 0 $predictor_inputs
set_output_delay {*}$core -max 450 $predictor_outputs
set_output_delay {*}$core -min 0 $predictor_outputs

# core_clk: west, execution
set_input_delay {*}$core -max 610 $execution_inputs
set_input_delay {*}$core -min 0 $execution_inputs
set_output_delay {*}$core -max 390 $execution_outputs
set_output_delay {*}$core -min 0 $execution_outputs

# core_clk: north in, south out, refill
set_input_delay {*}$core -max 555 $refill_inputs
set_input_delay {*}$core -min 0 $refill_inputs
set_output_delay {*}$core -max 555 $refill_outputs
set_output_delay {*}$core -min 0 $refill_outputs

# core_clk: scan, 40% of the period
set_input_delay {*}$core -max 444.4 [concat $core_scan_inputs $scan_controls]
set_input_delay {*}$core -min 0 [concat $core_scan_inputs $scan_controls]
set_output_delay {*}$core -max 444.4 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# fabric_clk: north, AHB-Lite
set_input_delay {*}$fabric -max 1250 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# fabric_clk: scan, 40% of the period
set_input_delay {*}$fabric -max 1000 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 1000 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
