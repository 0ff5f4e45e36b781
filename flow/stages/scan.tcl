source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/scripts/scan_insert.tcl

load_design $build/1_synth.odb
scan_swap
dict for {clock flops} [scan_domains] {
  puts "scan: [llength $flops] flops on '$clock'"
}
report_stage 1_scan
write_db $build/1_scan.odb
