# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_fanout 24                         ;# ungated registers behind one tap
set tap_gap 30000                         ;# dbu; a wider gap along the strip starts a new tap group
set gate_fanout_split 32
set leaf_cluster_diameter 20              ;# um
set leaf_cluster_size 12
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
# The partitions' clock pins are taken off the net. The next stage gives them a tree of their own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach clock {core_clk ring_clk} {
    [$inst findITerm $clock] disconnect
  }
}

# TAPS
# The ungated registers are cut along the strip into groups of neighbours, each behind a tap buffer at its centre.
# A link stage's registers get taps of their own, so that the balance can aim them at their own partition. The
# tree builder then builds only the subtrees below the taps and the clock gates, and the next stage distributes the
# clock to the taps and gates over a tree whose trunk all of them share.
set link_pattern {^g_link\\\[(\d+)\\\]\.}
set subtree_nets {}
foreach clock {core_clk ring_clk} {
  set port_net [$block findNet $clock]
  set stages {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set stage [expr {[regexp $link_pattern [$inst getName] -> index] ? "link$index" : ""}]
    dict lappend stages $stage [list $iterm $x $y]
  }
  dict for {stage registers} $stages {
    set registers [lsort -integer -index 1 $registers]
    set prefix [expr {$stage eq "" ? "clktap_${clock}" : "clktap_${clock}_$stage"}]

    # A link stage's registers stand in two groups, at its syndrome and at its edge end, and one tap between them
    # left a leaf wire of 100 um (102 ps of clock slew). Each group along the strip gets taps of its own.
    set groups {}
    set group {}
    set last_x {}
    foreach register $registers {
      if {$last_x ne "" && [lindex $register 1] - $last_x > $tap_gap} {
        lappend groups $group
        set group {}
      }
      lappend group $register
      set last_x [lindex $register 1]
    }
    lappend groups $group
    set chunks {}
    foreach group $groups {
      set taps [expr {([llength $group] + $tap_fanout - 1) / $tap_fanout}]
      for {set tap 0} {$tap < $taps} {incr tap} {
        set first [expr {$tap * [llength $group] / $taps}]
        set last [expr {($tap + 1) * [llength $group] / $taps - 1}]
        lappend chunks [lrange $group $first $last]
      }
    }
    for {set tap 0} {$tap < [llength $chunks]} {incr tap} {
      set members [lindex $chunks $tap]
      set x [expr {round([mean [lmap member $members {lindex $member 1}]])}]
      set y [expr {round([mean [lmap member $members {lindex $member 2}]])}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] ${prefix}_$tap]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_$tap]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $port_net
      lappend subtree_nets [$net getName]
    }
  }
}
foreach gate [clock_gates] {
  lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement

# SUBTREES
# The tree builder splits -clk_nets on spaces, so names with escaped brackets must not be braced as list elements.
# A link stage's gated registers stretch along the strip, and the default clusters left leaf nets of eight sinks
# across 65 um behind g_link[4].u_edge_link's output gate (104.5 ps of clock slew at TT in runs/top-route-5.rst, limit
# 60), so leaf clusters are bounded in diameter and size.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter $leaf_cluster_diameter -sink_clustering_size $leaf_cluster_size \
  -clk_nets [join $subtree_nets " "]
set_propagated_clock [all_clocks]

# LEAF DRIVERS
# The tree builder left some leaf buffers at one end of their clusters. Below g_link[5]'s output gate eight sinks
# spread over 41 um of M2 and M3 with the buffer at the east end, and their clock slew read 98.7 ps at TT in
# runs/top-route-11.rst (limit 60). A leaf buffer whose furthest sink lies further than leaf_reach moves to the
# centre of its sinks, so that the long wire is its input, which is a clock net routed on M4 to M7.
set leaf_reach 15.0                       ;# um, Manhattan
set reach [ord::microns_to_dbu $leaf_reach]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set sinks {}
      break
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y]
    }
  }
  if {$driver eq {} || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[$driver findITerm Y] getAvgXY] ok dx dy
  set far 0
  foreach sink $sinks {
    set far [expr {max($far, abs([lindex $sink 0] - $dx) + abs([lindex $sink 1] - $dy))}]
  }
  if {$far <= $reach} continue
  set master [$driver getMaster]
  set x [expr {round([mean [lmap sink $sinks {lindex $sink 0}]] - [$master getWidth] / 2)}]
  set y [expr {round([mean [lmap sink $sinks {lindex $sink 1}]] - [$master getHeight] / 2)}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
puts "leaf drivers: $moved moved to the centre of their sinks"

detailed_placement -max_displacement {30 50}
estimate_parasitics -placement
