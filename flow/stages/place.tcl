source $::env(FLOW_ROOT)/flow/lib/flow.tcl

load_design $build/3_place_gp.odb
read_constraints $root/constraints/$level.func.sdc
# The scan enable is left free here, so that repair buffers its net and sees the shift paths.
unset_case_analysis [get_ports $scan_enable]
# Sign-off times the scan enable's setup only in shift mode, at 10 ns, so the flow leaves it out of setup repair.
set_false_path -setup -from [get_ports $scan_enable]
set_parasitics_model
set_dont_use $repair_dont_use
estimate_parasitics -placement

# DESIGN RULES
buffer_ports -inputs -outputs
repair_design

# TIMING
source $root/flow/$level/eco.tcl

# LEGALIZATION
# Legalization moves the repair buffers, so timing is repaired once more on legal positions.
detailed_placement
estimate_parasitics -placement
source $root/flow/$level/eco.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/3_place_$net.rpt
}

set mix [threshold_mix]
set share [expr {double([dict get $mix slvt]) / [dict get $mix total]}]
if {$share > $slvt_limit} {
  set message [format "SLVT cells are %.1f%% of the block, over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  error $message
}

estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
