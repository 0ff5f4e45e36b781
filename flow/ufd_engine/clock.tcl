# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_options {}
set gate_delay_buffer BUFx4_ASAP7_75t_SL
set gate_reach 45.0                       ;# um from a gate to the tree net it can hang on
set leaf_distance 8.0                     ;# um from a leaf buffer to the centre of its sinks
set gate_fanout_split 32
set gate_master_small ICGx2_ASAP7_75t_SL
set gate_master_large ICGx4_ASAP7_75t_SL
set macro_clock_pin_names {rclk wclk clk}
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set macro_lead_start 20                   ;# SRAM clock pins ahead of the register mean, ps
set macro_lead_range {-15 35}
set macro_lead_rounds 2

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

# TRUNK
# The builder delays the ungated registers with a chain of buffers at the tree's root to meet the gated branches.
# The gates are hung on the tree below instead, so the chain is cut back to what the slowest gated branch needs.
estimate_parasitics -placement
foreach clock {core_clk ring_clk} {
  set floor [gate_floor $clock $gate_reach]
  puts [format "clock trunk %s: %d buffers removed, floor %.1f ps" $clock [shorten_trunk $clock $floor] $floor]
}

# LEAF BUFFERS
# The builder places some leaf buffers of a gated subtree at its branch points, tens of microns from their flops,
# which then see a slow edge. Each is moved onto its sinks.
foreach clock {core_clk ring_clk} {
  puts "clock leaves $clock: [center_leaf_buffers $clock $leaf_distance] moved"
}
detailed_placement -max_displacement {30 50}
estimate_parasitics -placement

# CLOCK GATES ON THE TREE
# Every gate is hung where its flops arrive with the register mean, so that neither the gated nor the free
# registers need delay to meet the others.
foreach clock {core_clk ring_clk} {
  set gates [tree_gates $clock]
  if {[llength $gates]} {
    set target [mean [lmap iterm [tree_registers $clock] {iterm_arrival $iterm}]]
    hang_gates $clock $gates $target $gate_delay_buffer
  }
}
puts "clock buffers left without loads: [remove_dead_clock_buffers]"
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
  dict set taps $name [list [$buffer findITerm A] $pins $macro_lead_start]
  incr index
}

# A tap starts on its SRAM's clock pins, inside the macro, and legalising it later moved it up to 34 um, with its
# delay. It is legalised before it is hung, so that the lead is set from where it stays.
detailed_placement -max_displacement {30 50}
estimate_parasitics -placement

# SRAM CLOCK LEAD
# An earlier SRAM clock takes from the setup slack into the SRAM what it gives to the paths out of it, so each
# SRAM's lead moves by half the difference of the two slacks until both sides have the same margin.
# A later SRAM clock also takes from the hold slack into the SRAM, so the lead never falls below what keeps it.
# The banks would take a negative lead of over 100 ps, but the SRAM pins then set the partition's insertion delay,
# so the lead stays at or above -15 ps, which keeps them inside the partition's and the flat insertion budgets.
# The skew limit of 80 ps counts SRAM pins with the flops. The routed registers spread 62 ps about their mean (-27 to
# +35 ps), so an SRAM pin must lie between 53 ps after and 45 ps before that mean, and the lead stays at or below
# 35 ps. Routing has made the SRAM pins up to 20 ps later than aimed, which the lower end's 38 ps absorbs.
lassign $macro_lead_range lead_low lead_high
for {set round 0} {$round <= $macro_lead_rounds} {incr round} {
  hang_taps core_clk $taps [lindex [register_clock_pins core_clk] 0]
  if {$round == $macro_lead_rounds} break
  dict for {name tap} $taps {
    lassign $tap input pins lead
    lassign [macro_slacks [[[lindex $pins 0] getInst] getName]] setup_in setup_out hold_in
    set next [expr {$lead + ($setup_in - $setup_out) / 2.0}]
    set next [expr {max($next, $lead - max($hold_in, 0.0))}]
    set next [expr {min(max($next, $lead_low), $lead_high)}]
    puts [format "clock lead %s round %d: setup in %.1f, out %.1f, hold in %.1f, lead %.1f to %.1f ps" \
      $name $round $setup_in $setup_out $hold_in $lead $next]
    dict set taps $name [lreplace $tap 2 2 $next]
  }
}
