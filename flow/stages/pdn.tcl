source $::env(FLOW_ROOT)/flow/lib/flow.tcl

load_design $build/2_floorplan.odb
source $root/flow/$level/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/2_pdn_$net.rpt
}
report_stage 2_pdn
write_db $build/2_pdn.odb
