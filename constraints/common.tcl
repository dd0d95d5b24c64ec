# ports by interface
set fetch_inputs [get_ports fq_* -filter "direction == input"]
set fetch_outputs [get_ports fq_* -filter "direction == output"]
set predictor_inputs [get_ports dp_* -filter "direction == input"]
set predictor_outputs [get_ports dp_* -filter "direction == output"]
set execution_inputs [get_ports ex_* -filter "direction == input"]
set execution_outputs [get_ports ex_* -filter "direction == output"]
set refill_inputs [get_ports rf_in_*]
set refill_outputs [get_ports rf_out_*]
set bus_inputs [get_ports ahb_* -filter "direction == input"]
set bus_outputs [get_ports ahb_* -filter "direction == output"]

# scan chain 15 holds the fabric_clk flops, the others core_clk flops
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]
set scan_controls [get_ports {scan_en scan_mode}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# core_rst_n is asserted asynchronously and released through the core reset synchronizer, which gives it
# no clock; its wires are bounded to one core period and have no hold check
set_max_delay -ignore_clock_latency 1111 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n likewise, through the fabric reset synchronizer
set_max_delay -ignore_clock_latency 1111 -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# core to fabric: single bits pass two-flop synchronizers and the answer is held until the synchronized
# acknowledge rises, so these wires need no hold check. The bound of one core period also keeps the clearing of
# an answer ahead of the core's link, which the subordinate waits for after its own reset.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric to core: the same in the other direction, where the bound keeps the withdrawal of a request ahead of
# the subordinate's link
set_max_delay -ignore_clock_latency 1111 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
