source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNER)
load_design $build/6_final.odb [list $corner]

# The top adds its own drivers, and a driving cell here would be counted into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

file mkdir $build/abstract
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $build/abstract/${level}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  report_clock_arrivals $build/abstract/${level}_arrivals_ss.rpt
}
