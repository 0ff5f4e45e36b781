set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeregfile_128x64.lef
read_lef $kit/fakeram7_256x32.lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
