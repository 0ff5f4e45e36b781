source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/floorplan.tcl

load_design $build/1_scan.odb
read_constraints $root/constraints/$level.func.sdc
source $root/flow/$level/floorplan.tcl
check_macros

report_stage 2_floorplan
write_db $build/2_floorplan.odb
