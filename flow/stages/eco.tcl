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

# EXTRACTED PARASITICS
exec env FLOW_EXTRACT_DB=5_route.odb FLOW_EXTRACT_SPEF=5_eco.spef openroad -no_init -no_splash -exit \
  $root/flow/stages/extract.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_eco.spef
}
set file $build/reports/5_eco.rpt
report_worst_slack -max > $file
report_worst_slack -min >> $file
report_tns >> $file

# REPAIR
# No repair is made here yet. Four versions of a repair on the routed database were tried on the engine, and each
# either broke the router's guides or its patches, or stopped on a pin without access point (DRT-1231) after 40
# minutes (runs/engine-route-2.rst). The routed database passes through, and the report gives what is left.

report_checks -path_delay max -group_path_count 3 -digits 1 >> $file

# NAMES
# Verilog allows no net and instance of one name, and the top's tree stage gave each tap's net its buffer's name.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename net_[$net getName]
  }
}
write_db $build/5_eco.odb
