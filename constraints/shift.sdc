set_units -time ps -capacitance fF

# clocks, both from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan shift: every scan flop takes its chain input, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets high while it shifts. With SE high every scan flop takes its chain input, so a
# reset in shift would reach only the reset synchronizers and, through the bypass, the bus outputs.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk: every functional port at 40% of the period
set core_inputs [concat $fetch_inputs $predictor_inputs $execution_inputs $refill_inputs $core_scan_inputs $scan_controls]
set core_outputs [concat $fetch_outputs $predictor_outputs $execution_outputs $refill_outputs $core_scan_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric_clk: bus and the fabric chain at 40% of the period
set_input_delay {*}$fabric -max 4000 [concat $bus_inputs $fabric_scan_inputs]
set_input_delay {*}$fabric -min 0 [concat $bus_inputs $fabric_scan_inputs]
set_output_delay {*}$fabric -max 4000 [concat $bus_outputs $fabric_scan_outputs]
set_output_delay {*}$fabric -min 0 [concat $bus_outputs $fabric_scan_outputs]
