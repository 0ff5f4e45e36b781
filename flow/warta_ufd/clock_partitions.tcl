source $root/flow/lib/clock.tcl

# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set tree_buffer BUFx12f_ASAP7_75t_SL      ;# nodes of the partitions' tree and the chains at its root
set delay_buffer BUFx4_ASAP7_75t_SL       ;# chains in front of clock gates and taps
set trim_buffer BUFx2_ASAP7_75t_SL        ;# last buffer of a chain; its delay shrinks more from SS to FF
set delay_step 22.0                       ;# ps at SS for one chain buffer, until the first chains are timed
set trim_step 15.0
set pin_window 10.0                       ;# ps at SS; a partition pin this far ahead of the latest gets a buffer
set balance_late 12.0
set balance_shared 20.0                   ;# ps that every group must still be early before the shared root is delayed
set balance_steps 40
set corner_bound 20.0                     ;# ps a group may stay off its target at either corner
set max_segment 80.0                      ;# um of wire between tree nodes
set trunk_rule clock_trunk
# Twice the layers' spacing at their own width, because the kit's width tables allow no width between the minimum
# and five times it on M4 to M7.
set trunk_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set trunk_spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set link_gate_pattern {^g_link\\\[(\d+)\\\]\.}
set link_tap_pattern {^clktap_[a-z_]+_link(\d+)_}

# PARTITION LATENCY
# The partition's own tree, from its clock pin to the mean of its registers, at each corner. The views' arrivals
# report gives SS. Where the views carry no FF report, the partition's final netlist and parasitics are timed at FF
# in a session of their own, as the views' SS session does, because a latency scaled from SS by the views' clock
# tree paths comes out several ps late.
set views [dict get $block_views $partition_master]

proc register_means {file} {
  set means {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+registers\s+count\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $line -> clock mean]} {
      dict set means $clock $mean
    }
  }
  close $handle
  foreach clock {core_clk ring_clk} {
    if {![dict exists $means $clock]} {
      error "clock: no $clock register mean in $file"
    }
  }
  return $means
}

set partition_latency [register_means $views/${partition_master}_arrivals_ss.rpt]
set fast_report $views/${partition_master}_arrivals_ff.rpt
if {![file exists $fast_report]} {
  set partition_build [file dirname $views]
  set fast_report $build/reports/${partition_master}_arrivals_ff.rpt
  set script $build/partition_arrivals.tcl
  set handle [open $script w]
  puts $handle [string map [list @NETLIST@ $partition_build/6_final.v @SPEF@ $partition_build/6_final.spef \
    @TOP@ $partition_master @REPORT@ $fast_report] {
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
load_design "" FF
read_verilog @NETLIST@
link_design @TOP@
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $root/constraints/@TOP@.func.sdc
set_propagated_clock [all_clocks]
read_spef @SPEF@
report_clock_arrivals @REPORT@
}]
  close $handle
  exec env FLOW_LEVEL=$partition_master FLOW_BLOCKS= FLOW_BUILD=$build openroad -no_init -no_splash -exit $script \
    > $build/reports/${partition_master}_arrivals_ff.log 2>@1
}
set partition_latency_fast [register_means $fast_report]
foreach clock {core_clk ring_clk} {
  puts [format "clock: partition latency %s %.1f ps (SS) %.1f ps (FF)" $clock \
    [dict get $partition_latency $clock] [dict get $partition_latency_fast $clock]]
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

# Puts a chain of buffers in front of one input pin.
proc buffer_input {iterm master count name} {
  set location [[$iterm getInst] getLocation]
  set buffers {}
  for {set position 0} {$position < $count} {incr position} {
    set net [$iterm getNet]
    $iterm disconnect
    lassign [new_buffer $master ${name}_$position $location] buffer output
    [$buffer findITerm A] connect $net
    $iterm connect $output
    lappend buffers $buffer
  }
  return $buffers
}

# The link stage a gate or tap belongs to, or an empty string
proc link_index {inst} {
  set name [$inst getName]
  if {[regexp $::link_gate_pattern $name -> index] || [regexp $::link_tap_pattern $name -> index]} {
    return $index
  }
  return ""
}

proc sink_unit {pin} {
  set index [link_index [$pin getInst]]
  return [expr {$index eq "" ? [$pin getName] : "link$index"}]
}

# The tree halves its sinks by x while they spread in x, then by y, with a node buffer in the strip below each
# half's centre, so every sink sees about the same number of buffers and the same wire. Repeaters split a wire
# from a node to the next that is longer than max_segment. A partition pin gets a leaf buffer beside it. A top
# sink (a clock gate or a tap) joins the lowest node directly. The sinks of one link stage are never parted, so
# its gates and taps share every node down to their own. The node that feeds a partition's leaf is kept in
# leaf_feeds, by partition.
proc clock_tree {net pins name leaves origin} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    if {$leaves} {
      dict set ::leaf_feeds [[$pin getInst] getName] $net
      lassign [new_buffer $::tree_buffer $name [leaf_site $pin]] buffer output
      [$buffer findITerm A] connect $net
      set net $output
    }
    $pin connect $net
    return
  }
  set units {}
  foreach pin $pins {
    dict lappend units [sink_unit $pin] $pin
  }
  if {[dict size $units] == 1} {
    set units {}
    foreach pin $pins {
      dict set units [$pin getName] [list $pin]
    }
  }
  set points {}
  dict for {unit members} $units {
    set xs {}
    set ys {}
    foreach pin $members {
      lassign [$pin getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    lappend points [list $members [mean $xs] [mean $ys]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [ord::microns_to_dbu 1.0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]

  # Split where the two sides hold the most even numbers of sinks
  set total [llength $pins]
  set count 0
  set half 1
  set best $total
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    incr count [llength [lindex $points $index 0]]
    if {abs(2 * $count - $total) < $best} {
      set best [expr {abs(2 * $count - $total)}]
      set half [expr {$index + 1}]
    }
  }
  foreach side {0 1} group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set members [concat {*}[lmap point $group {lindex $point 0}]]
    if {[llength $members] == 1} {
      clock_tree $net $members ${name}_$side $leaves $origin
      continue
    }
    set weights [lmap point $group {llength [lindex $point 0]}]
    set x 0.0
    foreach point $group weight $weights {
      set x [expr {$x + [lindex $point 1] * $weight}]
    }
    set x [expr {round($x / [llength $members])}]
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
    clock_tree $output $members ${name}_$side $leaves [list $x $::strip_y]
  }
}

# SPLIT AND TREES
# The pin drives one buffer beside it, whose net feeds the top's tree through a root buffer and the partitions' tree
# directly. A root buffer of the partitions' own added 19.7 ps to every partition pin, whose latest came to 251.4 ps
# at SS against the 245 ps budget on the tree's clock routes (the build of runs/top-route-9.rst); the partitions'
# side is delayed at its root only when a top group is late, by a buffer inserted then. A link stage's gates and
# taps hang below a branch buffer on the node that feeds its own partition's leaf, so that its registers and the
# partition's share the clock path down to that node and the derate falls only on the branches below it.
set roots {}
set clock_cells {}
set delay_count 0
set partition_instance_format u_engine%d
foreach clock {core_clk ring_clk} {
  set port_net [$block findNet $clock]
  set top_sinks {}
  set link_sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set index [link_index [$iterm getInst]]
    if {$index eq ""} {
      lappend top_sinks $iterm
    } else {
      dict lappend link_sinks $index $iterm
    }
    $iterm disconnect
  }
  set location [pin_site $port_net]
  lassign [new_buffer $clock_root_buffer clkpin_$clock $location] buffer split_net
  [$buffer findITerm A] connect $port_net
  lassign [new_buffer $clock_root_buffer clkroot_top_$clock $location] buffer top_net
  [$buffer findITerm A] connect $split_net
  clock_tree $top_net $top_sinks clktop_$clock 0 $location
  set leaf_feeds {}
  clock_tree $split_net [dict get $partition_pins $clock] clktree_$clock 1 $location

  # Link stage branches
  set branches {}
  set group_sinks $top_sinks
  dict for {index sinks} $link_sinks {
    set partition [format $partition_instance_format $index]
    if {![dict exists $leaf_feeds $partition]} {
      error "clock: no leaf of $partition in the $clock tree for link stage $index"
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set site [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    lassign [new_buffer $tree_buffer clklink_${clock}_$index $site] buffer branch_net
    [$buffer findITerm A] connect [dict get $leaf_feeds $partition]
    foreach iterm $sinks {
      $iterm connect $branch_net
    }
    dict set branches $index $buffer
    lappend group_sinks {*}$sinks
  }
  dict set roots $clock [list $split_net $top_net $location $group_sinks $branches]
}
detailed_placement -max_displacement {30 50}
set_propagated_clock [all_clocks]

# CLOCK ROUTES
# The trees are routed ahead of the data nets and balanced on those routes, with twice the spacing. The global
# router has M7 open over the partitions (route.tcl), so the north row's wires cross the south row there.
create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_spacing
set routed_clock_nets {}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_clock_nets {} {
  set rule [[ord::get_db_block] findNonDefaultRule $::trunk_rule]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $::routed_clock_nets [$net getId]]} continue
    if {[string match net_clk* [$net getName]] || [llength [$net getBTerms]]} {
      $net setNonDefaultRule $rule
    }
    grt::add_net_to_route $net
    dict set ::routed_clock_nets [$net getId] 1
  }
  global_route
  estimate_parasitics -global_routing
}
route_clock_nets

# Arrivals at SS (latest) and FF (earliest)
proc corner_arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# How much a delay shrinks from SS to FF, from the clock pin's own buffer
proc fast_ratio {clock} {
  lassign [corner_arrivals [get_pins clkpin_$clock/A]] slow_in fast_in
  lassign [corner_arrivals [get_pins clkpin_$clock/Y]] slow_out fast_out
  return [expr {($fast_out - $fast_in) / ($slow_out - $slow_in)}]
}

# PARTITION PINS
# A pin that arrives early at both corners gets a buffer in front of its leaf, until all eight arrive within
# about a buffer of the latest at SS and at FF. The latest is the one before any buffer: a delayed pin can overshoot
# it by up to a buffer, and when the others then chased that pin the latest core_clk pin climbed from 234.7 to
# 251.0 ps at SS over four steps.
foreach clock {core_clk ring_clk} {
  set ratio [fast_ratio $clock]
  set pins [dict get $partition_pins $clock]
  set arrivals [lmap iterm $pins {corner_arrivals [get_pins [$iterm getName]]}]
  set latest_slow [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 0}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  for {set step 0} {$step < $balance_steps} {incr step} {
    set arrivals [lmap iterm $pins {corner_arrivals [get_pins [$iterm getName]]}]
    set earliest_slow [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set earliest_fast [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    set now_slow [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set now_fast [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    set early 0
    foreach iterm $pins arrival $arrivals {
      lassign $arrival slow fast
      if {$latest_slow - $slow <= $pin_window || $latest_fast - $fast <= $pin_window * $ratio} continue
      set input [[net_driver [$iterm getNet]] findITerm A]
      buffer_input $input $tree_buffer 1 clkdelay_${clock}_[incr delay_count]
      incr early
    }
    puts [format "clock pins %s step %d: %d of %d pins early, %.1f to %.1f ps (SS), %.1f to %.1f ps (FF)" \
      $clock $step $early [llength $pins] $earliest_slow $now_slow $earliest_fast $now_fast]
    if {$early == 0} break
    detailed_placement -max_displacement {30 50}
    route_clock_nets
  }
}

# BALANCE
# Every top register must arrive with the registers of the partition it talks to: a link stage's with its own
# partition, the rest with the partitions' mean. Partition registers arrive at their clock pin plus the partition
# latency of the same corner. A group is the registers below one clock gate or tap, and its offset is taken at SS
# and at FF, because the two sides do not scale alike between the corners. A group's middle is the SS delay that
# would leave it equally far off at both. While every middle of the top tree's groups is early, the top's root is
# delayed, so that the delay lies on the trunk that all groups share and hold checks between them get it back as
# common path. Then each group gets the chain that leaves its worse corner smallest, BUFx4 buffers and at most one
# BUFx2 at its end, whose different FF to SS ratio moves the two corners apart. A link stage takes the part of its
# chains that all its groups need in front of its branch buffer, above the gates and the tap. A top tree group late
# on its middle delays the partitions' tree at its root instead. A link group late on its middle delays every
# partition's leaf by one buffer, below the branch point, so the pins stay balanced.
proc partition_targets {clock} {
  set targets {}
  foreach iterm [dict get $::partition_pins $clock] {
    lassign [corner_arrivals [get_pins [$iterm getName]]] slow fast
    dict set targets [[$iterm getInst] getName] \
      [list [expr {$slow + [dict get $::partition_latency $clock]}] [expr {$fast + [dict get $::partition_latency_fast $clock]}]]
  }
  return $targets
}

proc group_offsets {pins target} {
  set slow [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set fast [mean [lmap pin $pins {get_property $pin arrival_min_rise}]]
  return [list [expr {[lindex $target 0] - $slow}] [expr {[lindex $target 1] - $fast}]]
}

# Chain and trim buffers that leave the smaller worst error over the two corners. A buffer is given by its delay at
# SS and the ratio of its FF delay to that.
proc chain_length {offsets chain trim} {
  lassign $offsets slow fast
  lassign $chain chain_slow chain_ratio
  lassign $trim trim_slow trim_ratio
  set best {0 0}
  set best_error [expr {max(abs($slow), abs($fast))}]
  for {set count 0} {$count * $chain_slow < $slow + $chain_slow} {incr count} {
    foreach trims {0 1} {
      set delay_slow [expr {$count * $chain_slow + $trims * $trim_slow}]
      set delay_fast [expr {$count * $chain_slow * $chain_ratio + $trims * $trim_slow * $trim_ratio}]
      set error [expr {max(abs($slow - $delay_slow), abs($fast - $delay_fast))}]
      if {$error < $best_error - 0.5} {
        set best [list $count $trims]
        set best_error $error
      }
    }
  }
  return $best
}

# Mean delay of the chain buffers so far, at SS, and its ratio FF to SS
proc chain_delay {buffers} {
  set slow {}
  set fast {}
  foreach buffer $buffers {
    lassign [corner_arrivals [get_pins [$buffer getName]/A]] slow_in fast_in
    lassign [corner_arrivals [get_pins [$buffer getName]/Y]] slow_out fast_out
    lappend slow [expr {$slow_out - $slow_in}]
    lappend fast [expr {$fast_out - $fast_in}]
  }
  return [list [mean $slow] [expr {[mean $fast] / [mean $slow]}]]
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
    set index [link_index $gate_or_tap]
    set partition [expr {$index eq "" ? "" : [format $::partition_instance_format $index]}]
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

foreach clock {core_clk ring_clk} {
  lassign [dict get $roots $clock] split_net top_net location group_sinks branches
  set groups [balance_groups $clock $group_sinks]
  set ratio [fast_ratio $clock]
  lassign [corner_arrivals [get_pins clkpin_$clock/A]] slow_in
  lassign [corner_arrivals [get_pins clkpin_$clock/Y]] slow_out
  set root_delay [expr {$slow_out - $slow_in}]
  set chain [list $delay_step $ratio]
  set trim [list $trim_step $ratio]
  set chain_buffers {}
  set trim_buffers {}
  for {set step 0} {$step < $balance_steps} {incr step} {
    set targets [partition_targets $clock]
    set all_slow [mean [lmap {name target} $targets {lindex $target 0}]]
    set all_fast [mean [lmap {name target} $targets {lindex $target 1}]]
    set offsets {}
    foreach group $groups {
      lassign $group gate_or_tap iterm registers partition
      set target [expr {$partition eq "" ? [list $all_slow $all_fast] : [dict get $targets $partition]}]
      lappend offsets [group_offsets $registers $target]
    }
    set slows [lmap offset $offsets {lindex $offset 0}]
    set fasts [lmap offset $offsets {lindex $offset 1}]
    puts [format "clock balance %s step %d: partitions %.1f (SS) %.1f (FF), top groups %.1f to %.1f ps early (SS), %.1f to %.1f ps early (FF)" \
      $clock $step $all_slow $all_fast [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
      [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts]]
    # The delay at SS that leaves a group equally far off at both corners
    set middles [lmap slow $slows fast $fasts {expr {($slow + $fast) / (1 + $ratio)}}]
    set top_middles {}
    set link_middles {}
    foreach group $groups middle $middles {
      if {[lindex $group 3] eq ""} {
        lappend top_middles $middle
      } else {
        lappend link_middles $middle
      }
    }
    set earliest_middle [expr {[llength $top_middles] ? [tcl::mathfunc::min {*}$top_middles] : 0.0}]
    set earliest_link [expr {[llength $link_middles] ? [tcl::mathfunc::min {*}$link_middles] : 0.0}]
    if {[llength $chain_buffers]} {
      set chain [chain_delay $chain_buffers]
    }
    if {[llength $trim_buffers]} {
      set trim [chain_delay $trim_buffers]
    }
    puts [format "clock balance %s step %d: chain buffer %.1f ps (SS) x %.2f (FF), trim buffer %.1f ps (SS) x %.2f (FF)" \
      $clock $step {*}$chain {*}$trim]
    set chains [lmap offset $offsets {chain_length $offset $chain $trim}]
    set counts [lmap pair $chains {expr {[lindex $pair 0] + [lindex $pair 1]}}]
    if {$earliest_link < -$balance_late} {
      foreach iterm [dict get $partition_pins $clock] {
        set input [[net_driver [$iterm getNet]] findITerm A]
        buffer_input $input $tree_buffer 1 clkdelay_leaf_${clock}_[incr delay_count]
      }
    } elseif {$earliest_middle < -$balance_late} {
      buffer_loads $split_net $tree_buffer clkdelay_partitions_${clock}_$step $location clkroot_top_$clock
    } elseif {$earliest_middle > $balance_shared} {
      set count [expr {max(1, int(($earliest_middle - $balance_shared) / $root_delay))}]
      for {set position 0} {$position < $count} {incr position} {
        buffer_loads $top_net $tree_buffer clkdelay_top_${clock}_${step}_$position $location
      }
    } elseif {[tcl::mathfunc::max {*}$counts] > 0} {
      # A chain takes half its length a step, so that a misjudged buffer delay cannot overshoot, and its trim
      # buffer comes last.
      set shared {}
      foreach group $groups pair $chains {
        set index [link_index [lindex $group 0]]
        if {$index eq ""} continue
        set count [lindex $pair 0]
        dict set shared $index [expr {[dict exists $shared $index] ? min([dict get $shared $index], $count) : $count}]
      }
      dict for {index count} $shared {
        if {$count > 0} {
          set input [[dict get $branches $index] findITerm A]
          lappend chain_buffers {*}[buffer_input $input $delay_buffer [expr {($count + 1) / 2}] clkdelay_${clock}_[incr delay_count]]
        }
      }
      foreach group $groups pair $chains {
        lassign $pair count trims
        lassign $group gate_or_tap iterm
        set index [link_index $gate_or_tap]
        if {$index ne "" && [dict get $shared $index] > 0} continue
        if {$count > 0} {
          set count [expr {($count + 1) / 2}]
          lappend chain_buffers {*}[buffer_input $iterm $delay_buffer $count clkdelay_${clock}_[incr delay_count]]
        } elseif {$trims > 0} {
          lappend trim_buffers {*}[buffer_input $iterm $trim_buffer 1 clkdelay_${clock}_[incr delay_count]]
        }
      }
    } else {
      break
    }
    detailed_placement -max_displacement {30 50}
    route_clock_nets
  }
  if {$step == $balance_steps} {
    error "clock: $clock not balanced after $balance_steps steps"
  }
  set worst {0.0 0.0}
  foreach group $groups offset $offsets {
    lassign $group gate_or_tap iterm registers partition
    lassign $offset slow fast
    puts [format "clock group %-50s %4d registers, target %-10s %6.1f ps early (SS) %6.1f ps early (FF)" \
      [$gate_or_tap getName] [llength $registers] $partition $slow $fast]
    set worst [list [expr {max([lindex $worst 0], abs($slow))}] [expr {max([lindex $worst 1], abs($fast))}]]
  }
  puts [format "clock balance %s: worst group %.1f ps off at SS, %.1f ps at FF" $clock {*}$worst]
  if {[lindex $worst 0] > $corner_bound || [lindex $worst 1] > $corner_bound} {
    puts "clock balance $clock: a group stays more than $corner_bound ps off its target"
  }
}

# Repair after the tree must neither resize nor clone these cells. A cell marked so takes no new connection, so its
# supply pins are joined first.
global_connect
foreach cell $clock_cells {
  $cell setDoNotTouch 1
  [[$cell findITerm Y] getNet] setDoNotTouch 1
}
