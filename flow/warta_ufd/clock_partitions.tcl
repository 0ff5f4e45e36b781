source $root/flow/lib/clock.tcl

# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set tree_buffer BUFx12f_ASAP7_75t_SL      ;# nodes of the partitions' tree and the chains at its root
set delay_buffer BUFx4_ASAP7_75t_SL       ;# chains in front of clock gates and leaf nets
set balance_early 10.0                    ;# ps; a chain buffer in front of a gate adds about 17
set balance_late 12.0
set balance_shared 20.0                   ;# ps that every group must still be early before the shared root is delayed
set balance_steps 60
set max_segment 80.0                      ;# um of wire between tree nodes
set link_gate_pattern {^g_link\\\[(\d+)\\\]\.}
set partition_arrivals [dict get $block_views $partition_master]/${partition_master}_arrivals_ss.rpt

# PARTITION LATENCY
# The partition's own tree, from its clock pin to the mean of its registers, as its final database gives it.
set partition_latency {}
set file [open $partition_arrivals]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+registers\s+count\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $line -> clock latency]} {
    dict set partition_latency $clock $latency
  }
}
close $file
foreach clock {core_clk ring_clk} {
  if {![dict exists $partition_latency $clock]} {
    error "clock: no $clock latency in $partition_arrivals"
  }
}

# The latency at FF scales from SS as the partition's clock tree path does in its two timing views.
proc clock_tree_path {lib clock} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "clock: no max_clock_tree_path for $clock in $lib"
  }
  return $value
}
set views [dict get $block_views $partition_master]
set partition_latency_fast {}
foreach clock {core_clk ring_clk} {
  set ratio [expr {[clock_tree_path $views/${partition_master}_ff.lib $clock] / [clock_tree_path $views/${partition_master}_ss.lib $clock]}]
  dict set partition_latency_fast $clock [expr {$ratio * [dict get $partition_latency $clock]}]
}

# PARTITION CLOCK PINS
# The tree stage left them off the net.
set block [ord::get_db_block]
set partition_pins {}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  lappend partition_boxes [$inst getBBox]
  foreach clock {core_clk ring_clk} {
    dict lappend partition_pins $clock [$inst findITerm $clock]
  }
}
set core [$block getCoreArea]
set strip_y [expr {[$core yMin] + [ord::microns_to_dbu [expr {$strip_height / 2}]]}]

# Cells at the clock pin stand in the strip next to it.
proc pin_site {port_net} {
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] ok x y
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  set strip_top [expr {[$core yMin] + [ord::microns_to_dbu $::strip_height] - $margin}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 10 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), $strip_top)}]
  return [list $x $y]
}

# A partition pin's driver stands just outside the partition, on the nearest side that lies inside the core and
# outside every other partition.
proc leaf_site {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set box [[$iterm getInst] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set step [ord::microns_to_dbu 1.0]
  set best {}
  foreach candidate [list [list [expr {[$box xMin] - $step}] $y] [list [expr {[$box xMax] + $step}] $y] \
      [list $x [expr {[$box yMin] - $step}]] [list $x [expr {[$box yMax] + $step}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
    set free 1
    foreach other $::partition_boxes {
      if {$cx >= [$other xMin] && $cx <= [$other xMax] && $cy >= [$other yMin] && $cy <= [$other yMax]} {
        set free 0
      }
    }
    if {!$free} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    error "clock: no free site beside [$iterm getName]"
  }
  return [lrange $best 1 2]
}

proc new_buffer {master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend ::clock_cells $buffer
  return [list $buffer $net]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: net [$net getName] has no driver"
}

# Moves every load of a net, or all but one instance's, behind a new buffer fed from the net.
proc buffer_loads {net master name location {keep ""}} {
  lassign [new_buffer $master $name $location] buffer output
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $keep} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  return $output
}

# The tree halves its sinks by x while they spread in x, then by y, with a node buffer in the strip below each
# half's centre, so every sink sees about the same number of buffers and the same wire. Repeaters split a wire
# from a node to the next that is longer than max_segment. A partition pin gets a leaf buffer beside it. A top
# sink (a clock gate or a tap) joins the lowest node directly.
proc clock_tree {net pins name leaves origin} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    if {$leaves} {
      lassign [new_buffer $::tree_buffer $name [leaf_site $pin]] buffer output
      [$buffer findITerm A] connect $net
      set net $output
    }
    $pin connect $net
    return
  }
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [ord::microns_to_dbu 1.0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  foreach side {0 1} group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {[llength $group] == 1} {
      clock_tree $net [list [lindex $group 0 0]] ${name}_$side $leaves $origin
      continue
    }
    set x [expr {round([mean [lmap point $group {lindex $point 1}]])}]
    lassign $origin origin_x origin_y
    set segments [expr {int(ceil(abs($x - $origin_x) / double([ord::microns_to_dbu $::max_segment])))}]
    set feed $net
    for {set segment 1} {$segment < $segments} {incr segment} {
      set location [list [expr {round($origin_x + ($x - $origin_x) * $segment / double($segments))}] $::strip_y]
      lassign [new_buffer $::tree_buffer ${name}_${side}_repeater$segment $location] buffer output
      [$buffer findITerm A] connect $feed
      set feed $output
    }
    lassign [new_buffer $::tree_buffer ${name}_$side [list $x $::strip_y]] buffer output
    [$buffer findITerm A] connect $feed
    clock_tree $output [lmap point $group {lindex $point 0}] ${name}_$side $leaves [list $x $::strip_y]
  }
}

# SPLIT AND TREES
# The pin drives one buffer beside it, whose net feeds the top's tree and the partitions' tree through a root
# buffer each. Either side can then be delayed alone at its root.
set roots {}
set clock_cells {}
set delay_count 0
foreach clock {core_clk ring_clk} {
  set port_net [$block findNet $clock]
  set top_sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_sinks $iterm
      $iterm disconnect
    }
  }
  set location [pin_site $port_net]
  lassign [new_buffer $clock_root_buffer clkpin_$clock $location] buffer split_net
  [$buffer findITerm A] connect $port_net
  lassign [new_buffer $clock_root_buffer clkroot_top_$clock $location] buffer top_net
  [$buffer findITerm A] connect $split_net
  lassign [new_buffer $tree_buffer clkroot_partitions_$clock $location] buffer tree_net
  [$buffer findITerm A] connect $split_net
  clock_tree $top_net $top_sinks clktop_$clock 0 $location
  clock_tree $tree_net [dict get $partition_pins $clock] clktree_$clock 1 $location
  dict set roots $clock [list $split_net $top_net $location $top_sinks]
}
detailed_placement -max_displacement {30 50}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION PINS
# The north row's pins sit at the end of a longer wire. The earlier pins get buffers in front of their leaf until
# every partition's clock pin arrives within a buffer of the latest, so that the top balances to one target.
proc pin_arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
foreach clock {core_clk ring_clk} {
  for {set step 0} {$step < $balance_steps} {incr step} {
    set pins [dict get $partition_pins $clock]
    set arrivals [lmap iterm $pins {pin_arrival $iterm}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early 0
    foreach iterm $pins arrival $arrivals {
      if {$latest - $arrival <= $balance_early} continue
      set input [[net_driver [$iterm getNet]] findITerm A]
      set net [$input getNet]
      $input disconnect
      lassign [new_buffer $tree_buffer clkdelay_${clock}_[incr delay_count] [[$input getInst] getLocation]] buffer output
      [$buffer findITerm A] connect $net
      $input connect $output
      incr early
    }
    puts [format "clock pins %s step %d: %d of %d pins early, latest %.1f ps" $clock $step $early [llength $pins] $latest]
    if {$early == 0} break
    detailed_placement -max_displacement {30 50}
    estimate_parasitics -placement
  }
}

# BALANCE
# Every top register must arrive with the registers of the partition it talks to: a link stage's with its own
# partition, the rest with the partitions' mean. Partition registers arrive at their clock pin plus the partition
# latency. The sides scale apart between SS and FF, so each group is balanced on the mean of its differences at
# the two corners. A group is the registers below one clock gate or tap. While every group is early, the top's
# root is delayed, so that the delay lies on the trunk that all of them share and hold checks between them get it
# back as common path. Then each early group gets a buffer in front of it. A group later than its target delays
# the partitions' tree at its root instead.
proc partition_targets {clock} {
  set targets {}
  foreach iterm [dict get $::partition_pins $clock] {
    set pin [get_pins [$iterm getName]]
    set slow [expr {[get_property $pin arrival_max_rise] + [dict get $::partition_latency $clock]}]
    set fast [expr {[get_property $pin arrival_min_rise] + [dict get $::partition_latency_fast $clock]}]
    dict set targets [[$iterm getInst] getName] [list $slow $fast]
  }
  return $targets
}

proc group_offset {pins target} {
  set slow [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set fast [mean [lmap pin $pins {get_property $pin arrival_min_rise}]]
  return [expr {([lindex $target 0] - $slow + [lindex $target 1] - $fast) / 2}]
}

# Register clock pins below an instance's output, through the tree's buffers
proc group_sinks {inst output} {
  set nets [list [[$inst findITerm $output] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        # Names with escaped brackets match only one at a time.
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc balance_groups {clock sinks} {
  set groups {}
  set grouped {}
  foreach iterm $sinks {
    set gate_or_tap [$iterm getInst]
    set output [expr {[string match ICG* [[$gate_or_tap getMaster] getName]] ? "GCLK" : "Y"}]
    set registers [group_sinks $gate_or_tap $output]
    foreach pin $registers {
      dict set grouped [get_full_name $pin] 1
    }
    set partition ""
    if {[regexp $::link_gate_pattern [$gate_or_tap getName] -> index]} {
      set partition [format $::partition_instance_format $index]
    }
    lappend groups [list $gate_or_tap $iterm $registers $partition]
  }
  lassign [register_clock_pins $clock] registers
  set missing [lmap pin $registers {expr {[dict exists $grouped [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
  if {[llength $missing]} {
    error "clock: [llength $missing] $clock registers lie below no clock gate or tap, such as [lindex $missing 0]"
  }
  puts "clock: [llength $groups] $clock groups over [dict size $grouped] clock pins, [llength $registers] of them registers"
  return $groups
}

set partition_instance_format u_engine%d
foreach clock {core_clk ring_clk} {
  lassign [dict get $roots $clock] split_net top_net location top_sinks
  set groups [balance_groups $clock $top_sinks]
  for {set step 0} {$step < $balance_steps} {incr step} {
    set targets [partition_targets $clock]
    set all_slow [mean [lmap {name target} $targets {lindex $target 0}]]
    set all_fast [mean [lmap {name target} $targets {lindex $target 1}]]
    set offsets {}
    foreach group $groups {
      lassign $group gate_or_tap iterm registers partition
      set target [expr {$partition eq "" ? [list $all_slow $all_fast] : [dict get $targets $partition]}]
      lappend offsets [group_offset $registers $target]
    }
    set latest [tcl::mathfunc::min {*}$offsets]
    set earliest [tcl::mathfunc::max {*}$offsets]
    puts [format "clock balance %s step %d: partitions %.1f (SS) %.1f (FF), top groups %.1f to %.1f ps early" \
      $clock $step $all_slow $all_fast $latest $earliest]
    if {$latest < -$balance_late} {
      buffer_loads $split_net $tree_buffer clkdelay_partitions_${clock}_$step $location clkroot_top_$clock
    } elseif {$latest > $balance_shared} {
      buffer_loads $top_net $tree_buffer clkdelay_top_${clock}_$step $location
    } elseif {$earliest > $balance_early} {
      foreach group $groups offset $offsets {
        if {$offset <= $balance_early} continue
        lassign $group gate_or_tap iterm
        set net [$iterm getNet]
        $iterm disconnect
        lassign [new_buffer $delay_buffer clkdelay_${clock}_[incr delay_count] [$gate_or_tap getLocation]] buffer output
        [$buffer findITerm A] connect $net
        $iterm connect $output
      }
    } else {
      break
    }
    detailed_placement -max_displacement {30 50}
    estimate_parasitics -placement
  }
  if {$step == $balance_steps} {
    error "clock: $clock not balanced after $balance_steps steps"
  }
  foreach group $groups offset $offsets {
    lassign $group gate_or_tap iterm registers partition
    puts [format "clock group %-50s %4d registers, target %-10s %6.1f ps early" [$gate_or_tap getName] [llength $registers] $partition $offset]
  }
}

# Repair after the tree must neither resize nor clone these cells. A cell marked so takes no new connection, so its
# supply pins are joined first.
global_connect
foreach cell $clock_cells {
  $cell setDoNotTouch 1
  [[$cell findITerm Y] getNet] setDoNotTouch 1
}
