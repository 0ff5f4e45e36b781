# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_options {}
set gate_fanout_split 32
set gate_master_small ICGx2_ASAP7_75t_SL
set gate_master_large ICGx4_ASAP7_75t_SL

# STRIP
# The strip's fence has served placement. It is removed so that tree and repair cells can also stand in the strip.
set block [ord::get_db_block]
set group [$block findGroup strip]
if {$group ne "NULL"} {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CLOCK GATES
foreach gate [clock_gates] {
  set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  set master [expr {$loads > $gate_fanout_split ? $gate_master_large : $gate_master_small}]
  $gate swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement

# PARTITION CLOCK PINS
# The partitions' clock pins are taken off the net, so that the top's tree serves its own flops and gates alone.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach clock {core_clk ring_clk} {
    set iterm [$inst findITerm $clock]
    dict lappend partition_pins $clock $iterm
    $iterm disconnect
  }
}

# TOP TREES
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$cts_options
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {30 50}
estimate_parasitics -placement
