source $root/flow/lib/clock.tcl

# SETTINGS
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_options {}
set gate_fanout_split 32
set gate_master_small ICGx2_ASAP7_75t_SL
set gate_master_large ICGx4_ASAP7_75t_SL
set partition_count 8
set balance_tolerance 7.0                 ;# ps between the top's register mean and the partitions'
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach clock {core_clk ring_clk} {
    dict lappend partition_pins $clock [$inst findITerm $clock]
  }
}

# PARTITION TREES
# A second tree from the clock pin reaches the partitions' clock pins across the die. Cells at a clock pin stand
# in the strip next to it.
proc pin_site {port_net} {
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] ok x y
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  set strip_top [expr {[$core yMin] + [ord::microns_to_dbu $::strip_height] - $margin}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 10 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), $strip_top)}]
  return [list $x $y]
}

# Moves every load of a net, or all but one instance's, behind a new buffer fed from the net.
proc buffer_loads {net name location {keep ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::chain_master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block net_$name]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $keep} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  return $output
}

# The pin drives one buffer beside it, whose net feeds the top's own tree through a second buffer and the
# partitions' tree from a root buffer of its own. Either side can then be delayed alone.
set chain_master [[ord::get_db] findMaster $clock_root_buffer]
set partition_nets {}
set roots {}
foreach clock {core_clk ring_clk} {
  set port_net [$block findNet $clock]
  set location [pin_site $port_net]
  set split_net [buffer_loads $port_net clkpin_$clock $location]
  set top_net [buffer_loads $split_net clkroot_top_$clock $location]
  set buffer [odb::dbInst_create $block $chain_master clkbuf_partitions_$clock]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $split_net
  set net [odb::dbNet_create $block clknet_partitions_$clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $partition_pins $clock] {
    $iterm connect $net
  }
  lappend partition_nets clknet_partitions_$clock
  dict set roots $clock [list $split_net $top_net $location]
}
detailed_placement -max_displacement {30 50}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $partition_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {30 50}
estimate_parasitics -placement

# BALANCE
# The top's flops must arrive with the partitions' flops, at the partition pins' mean arrival plus the partition
# latency. The partitions' side is mostly wire and the top's mostly buffers, so the two scale apart between SS and
# FF, and the balance is struck on the mean of the differences at the two corners. Buffers are chained below the
# split on whichever side is early until the two meet: strong ones, about 14 ps each at SS.
proc side_means {pins registers clock} {
  set partition_slow [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] + [dict get $::partition_latency $clock]}]
  set partition_fast [expr {[mean [lmap pin $pins {get_property $pin arrival_min_rise}]] + [dict get $::partition_latency_fast $clock]}]
  set register_slow [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set register_fast [mean [lmap pin $registers {get_property $pin arrival_min_rise}]]
  return [list $partition_slow $partition_fast $register_slow $register_fast]
}

foreach clock {core_clk ring_clk} {
  lassign [dict get $roots $clock] split_net top_net location
  for {set step 0} {$step < 40} {incr step} {
    lassign [register_clock_pins $clock] registers
    set pins [get_pins [lmap iterm [dict get $partition_pins $clock] {$iterm getName}]]
    lassign [side_means $pins $registers $clock] partition_slow partition_fast register_slow register_fast
    set partition_mean [expr {($partition_slow + $partition_fast) / 2}]
    set register_mean [expr {($register_slow + $register_fast) / 2}]
    puts [format "clock balance %s step %d: top registers %.1f (SS) %.1f (FF), partition registers %.1f (SS) %.1f (FF)" \
      $clock $step $register_slow $register_fast $partition_slow $partition_fast]
    # A chain buffer moves a side by about 10 ps on this mean, so the loop also ends once the early side changes.
    set early [expr {$partition_mean > $register_mean ? "top" : "partitions"}]
    if {abs($partition_mean - $register_mean) <= $balance_tolerance || ($step > 0 && $early ne $last_early)} break
    set last_early $early
    if {$partition_mean > $register_mean} {
      set top_net [buffer_loads $top_net clkdelay_${clock}_$step $location]
    } else {
      buffer_loads $split_net clkdelay_${clock}_$step $location clkroot_top_$clock
    }
    estimate_parasitics -placement
  }
}
