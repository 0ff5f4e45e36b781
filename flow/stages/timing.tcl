source $::env(FLOW_ROOT)/flow/lib/flow.tcl

# Placed setup timing at SS in each mode as sign-off reads it, with scan_en held by case analysis.
set mode $::env(FLOW_MODE)
load_design $build/3_place.odb
read_constraints $root/constraints/$level.$mode.sdc
set_parasitics_model
estimate_parasitics -placement

set file $build/reports/3_place_timing_$mode.rpt
report_worst_slack -max > $file
report_tns >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
