# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memory views exist at the typical corner only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# MODE
# Functional mode holds the scan enable low, so the clock gates follow their enables and every flop captures D.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACE
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n syn_valid syn_last syn_data[*] edge_ready scan_en}]
set core_outputs [get_ports {syn_ready edge_valid edge_last edge_data[*] busy}]
set_input_delay {*}$core -max 300 $core_inputs
# Every input takes minimum delay 0, as sign-off's shift mode requires, so that the flow's hold repair in this mode
# also covers the shift mode, where the same inputs reach the scan muxes.
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 300 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK INTERFACE
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PORTS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 6000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 6000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]
# A chain's last flop can sit anywhere in the block, and its output is only observed in shift mode at 10 ns.
set_false_path -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Every core_clk to ring_clk path ends on the first stage of a two-flop synchronizer, so only its wire is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Every ring_clk to core_clk path ends on the first stage of a two-flop synchronizer, so only its wire is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
