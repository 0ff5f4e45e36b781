# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_options {}
set gate_fanout_split 32
set gate_master_small ICGx2_ASAP7_75t_SL
set gate_master_large ICGx4_ASAP7_75t_SL
set macro_clock_pin_names {rclk wclk clk}
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set macro_clock_lead 30                   ;# SRAM clock pins ahead of the register mean, ps

# CLOCK GATES
# The wrapper's gate is the smallest RVT one, so it is sized here to its fanout in the tree's own flavour.
set block [ord::get_db_block]
foreach gate [clock_gates] {
  set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  set master [expr {$loads > $gate_fanout_split ? $gate_master_large : $gate_master_small}]
  $gate swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement

# SRAM CLOCK PINS
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pin_names} {
      dict lappend macro_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# REGISTER TREES
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM TAPS
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set taps {}
set index 0
dict for {name pins} $macro_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set taps $name [list [$buffer findITerm A] $pins $macro_clock_lead]
  incr index
}
hang_taps core_clk $taps [lindex [register_clock_pins core_clk] 0]
