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
set_load 10 [get_ports {edge_valid edge_last edge_data[*]}]

source /opt/signoff/sdc.tcl

# SYNDROME LINK
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 440 [get_ports {syn_valid syn_last syn_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {syn_valid syn_last syn_data[*]}]
set_output_delay {*}$core -max 440 [get_ports syn_ready]
set_output_delay {*}$core -min 0 [get_ports syn_ready]

# GROWN-EDGE LINK
set_input_delay {*}$core -max 500 [get_ports edge_ready]
set_input_delay {*}$core -min 0 [get_ports edge_ready]
set_output_delay {*}$core -max 500 [get_ports {edge_valid edge_last edge_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {edge_valid edge_last edge_data[*]}]

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESET PINS
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# The pin is asynchronous and enters a two-flop reset synchronizer, so only the wire to its first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# SCAN PORTS
set ring_chains {}
set core_chains {}
for {set bit 0} {$bit < 180} {incr bit} {
  if {$bit % 20 == 19} { lappend ring_chains $bit } else { lappend core_chains $bit }
}
set_input_delay {*}$core 0 [get_ports scan_en]
foreach bit $core_chains {
  set_input_delay {*}$core -max 440 [get_ports scan_in[$bit]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$core -max 440 [get_ports scan_out[$bit]]
  set_output_delay {*}$core -min 0 [get_ports scan_out[$bit]]
}
foreach bit $ring_chains {
  set_input_delay {*}$ring -max 4000 [get_ports scan_in[$bit]]
  set_input_delay {*}$ring -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$ring -max 4000 [get_ports scan_out[$bit]]
  set_output_delay {*}$ring -min 0 [get_ports scan_out[$bit]]
}
# Scan inputs reach only SI pins. With scan_en held at 0 every scan flop selects D, so no functional capture
# depends on scan_in, and shift mode times these paths at 10 ns. Two cycles cover the wire to the north engines.
# Sign-off's equiv check proves the first point: with scan_en at 0 the final netlist equals the synthesized one,
# which has no scan_in.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
# A chain's last flop can sit anywhere on the die, and its output is only observed in shift mode at 10 ns, where
# the scan shift simulation samples it.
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
