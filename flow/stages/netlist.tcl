source $::env(FLOW_ROOT)/flow/lib/flow.tcl

load_design ""
read_verilog $build/1_synth.v
link_design $top
report_stage 1_synth
write_db $build/1_synth.odb
