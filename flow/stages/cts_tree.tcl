source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl

# The level's own tree is built in a session of its own, because a second tree built later in the same session
# fails in the tree builder's characterization (CTS-0065).
load_design $build/3_place.odb {SS FF}
read_constraints $root/constraints/$level.func.sdc
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
set_parasitics_model
set_dont_use $repair_dont_use

source $root/flow/$level/clock.tcl
write_db $build/4_cts_tree.odb
