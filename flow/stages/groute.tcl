source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl

load_design $build/4_cts.odb {SS FF}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
unset_case_analysis [get_ports $scan_enable]
# Sign-off times the scan enable's setup only in shift mode, at 10 ns, so the flow leaves it out of setup repair.
set_false_path -setup -from [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $repair_dont_use

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_groute
report_worst_slack -min >> $build/reports/5_groute.rpt

# REPAIR ON GLOBAL ROUTES
# Wires are now known well enough to fix what the placement estimate missed, before detailed routing fixes them.
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_pin_swap
# Hold repair stops at the buffer limit with the rest unrepaired, so the stage goes on and reports what is left.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement -max_displacement {30 50}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
if {[info commands repair_hold_again] ne ""} {
  repair_hold_again
}
report_stage 5_groute_repaired
report_worst_slack -min >> $build/reports/5_groute_repaired.rpt
report_tns -min >> $build/reports/5_groute_repaired.rpt
write_db $build/5_groute.odb
