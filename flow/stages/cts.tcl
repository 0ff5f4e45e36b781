source $::env(FLOW_ROOT)/flow/lib/flow.tcl

load_design $build/3_place.odb
read_constraints $root/constraints/$level.func.sdc
unset_case_analysis [get_ports $scan_enable]
set_parasitics_model
set_dont_use $repair_dont_use

source $root/flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Port budgets follow the tree's mean arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
# Leaf buffers for the SRAM clock pins land near the far end of the pin channels, up to 40 um from a row.
detailed_placement -max_displacement {30 50}
check_placement -verbose

report_clock_skew > $build/reports/4_cts_skew.rpt
report_stage 4_cts
write_db $build/4_cts.odb
