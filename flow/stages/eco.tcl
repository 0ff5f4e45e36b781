source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl

load_design $build/5_route.odb {SS FF}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $repair_dont_use

# GLOBAL ROUTES
# The global router follows every swap and crashes on a database that it has not routed, so the routes are made
# again first. They change no wire.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_eco.spef
}
set file $build/reports/5_eco.rpt
set out [open $file w]
puts $out "before repair"
close $out
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_tns >> $file

# REPAIR
# Only cells of the same footprint are swapped in, which in this kit changes the threshold flavour and keeps every
# pin and wire, so the routing stays as it is. An incremental reroute of added cells broke the router's guides on
# this database (runs/engine-route-2.rst).
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
check_placement -verbose

set out [open $file a]
puts $out "after repair"
close $out
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_tns >> $file
report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
write_db $build/5_eco.odb
