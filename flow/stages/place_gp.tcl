source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/scripts/scan_insert.tcl

load_design $build/2_pdn.odb
read_constraints $root/constraints/$level.func.sdc
# The scan enable is left free here, so that repair buffers its net and sees the shift paths.
unset_case_analysis [get_ports $scan_enable]
set_parasitics_model
set_dont_use $repair_dont_use

global_placement -timing_driven -density $place_density

# SCAN CHAINS
set out [open $build/reports/scan_chains.rpt w]
puts $out "chain clock flops first last"
foreach chain [scan_stitch] {
  puts $out $chain
}
close $out

# CONSTRAINT COVERAGE
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $build/reports/check_setup.rpt
if {[file size $build/reports/check_setup.rpt] > 0} {
  error "check_setup is not clean, see $build/reports/check_setup.rpt"
}

report_stage 3_place_gp
write_db $build/3_place_gp.odb
