source $::env(FLOW_ROOT)/flow/lib/flow.tcl

# Each mode's SDC must read cleanly against the stitched netlist.
set mode $::env(FLOW_MODE)
load_design $build/3_place_gp.odb
read_constraints $root/constraints/$level.$mode.sdc
set out [open $build/reports/constraints_$mode.rpt w]
puts $out "$level.$mode.sdc read, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, [llength [all_clocks]] clocks"
close $out
