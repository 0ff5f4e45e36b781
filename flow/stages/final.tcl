source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl

load_design $build/5_eco.odb

# FILL
# A filler must match the threshold implant of its neighbours, so each kind is offered in every flavour.
set fillers {}
foreach cell $fill_cells {
  foreach flavour [flavours] {
    lappend fillers [regsub {_[A-Z]+$} $cell _[vt_tag $flavour]]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/6_final_$net.rpt
}

# DATABASE AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [[$inst getMaster] getName]]} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/6_final.v

# PARASITICS
# The kit's extraction rules hold one process corner, so both SPEF files carry the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_constraints $root/constraints/$level.func.sdc
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
report_stage 6_final
report_worst_slack -min >> $build/reports/6_final.rpt
report_tns -min >> $build/reports/6_final.rpt
