# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode holds the scan enable high, so every clock gate is open and every flop captures SI.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {edge_valid edge_last edge_data[*]}]

source /opt/signoff/sdc.tcl

# SCAN CHAIN CLOCKS
set ring_in {}
set ring_out {}
set core_in {}
set core_out {}
for {set bit 0} {$bit < 180} {incr bit} {
  if {$bit % 20 == 19} {
    lappend ring_in scan_in[$bit]
    lappend ring_out scan_out[$bit]
  } else {
    lappend core_in scan_in[$bit]
    lappend core_out scan_out[$bit]
  }
}

# CORE_CLK PORTS
set core [at_mean_arrival core_clk]
set core_inputs [get_ports [concat {syn_valid syn_last syn_data[*] edge_ready scan_en} $core_in]]
set core_outputs [get_ports [concat {syn_ready edge_valid edge_last edge_data[*]} $core_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports [concat {ring_in_valid ring_in_data[*]} $ring_in]]
set ring_outputs [get_ports [concat {ring_out_valid ring_out_data[*]} $ring_out]]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESET PINS
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# The pin is asynchronous and enters a two-flop reset synchronizer, so only the wire to its first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Every core_clk to ring_clk path ends on the first stage of a two-flop synchronizer, bounded as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks stay asynchronous in shift mode, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Every ring_clk to core_clk path ends on the first stage of a two-flop synchronizer, bounded as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks stay asynchronous in shift mode, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
