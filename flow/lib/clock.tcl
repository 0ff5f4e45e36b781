# Tree taps for sinks that the tree builder would misplace: SRAM clock pins and clock gates. The builder puts both on
# a shallow tree of their own, clocked far ahead of the flops. Here each is hung on the register tree at the net whose
# arrival puts it the wanted lead ahead of the register mean.

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Loads below a gate, through its own subtree of buffers
proc gate_sinks {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Register clock pins straight on the tree, below no gate
proc tree_registers {clock} {
  set registers {}
  foreach net [tree_nets $clock] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
      lappend registers $iterm
    }
  }
  return $registers
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

# Buffers left without loads once their sinks moved away
proc remove_dead_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads drive nothing on purpose.
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      if {[$net getSigType] ne "CLOCK"} continue
      set input_net [[$inst findITerm A] getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

proc tree_nets {clock} {
  set block [ord::get_db_block]
  set nets [list [$block findNet [get_name [get_ports $clock]]]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list [iterm_arrival $iterm] $x $y]
    }
  }
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
  return [list 0.0 $x $y]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Removes the chain of single-load buffers that the tree builder puts between a clock port and the first branching
# buffer, delay buffers that only matter when the gated branches are balanced by the builder. The ungated registers'
# mean arrival stays at or above floor (ps). Returns the count.
proc shorten_trunk {clock floor} {
  set port_net [[ord::get_db_block] findNet [get_name [get_ports $clock]]]
  set free_mean [mean [lmap iterm [tree_registers $clock] {iterm_arrival $iterm}]]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
      set delay [expr {[iterm_arrival [$buffer findITerm Y]] - [iterm_arrival [$buffer findITerm A]]}]
      if {$free_mean - $delay < $floor} continue
      set free_mean [expr {$free_mean - $delay}]
      set load [lindex $loads 0]
      $load disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $load connect $port_net
      incr removed
      set again 1
      estimate_parasitics -placement
      break
    }
  }
  return $removed
}

proc pick_source {sources target x y} {
  set best ""
  set best_cost 1e12
  foreach source $sources {
    lassign $source net arrival source_x source_y
    set distance [ord::dbu_to_microns [expr {abs($source_x - $x) + abs($source_y - $y)}]]
    # One picosecond off target weighs as much as five microns of wire.
    set cost [expr {5.0 * abs($arrival - $target) + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# taps: dict name -> {input_iterm sink_iterms lead}, registers: the clock's register pins in STA. The input is hung on a tree net; the arrival that counts is the
# mean over the sinks. Each round moves a tap's wanted source arrival by the error it left, since the tap's own
# wire and load shift the tree a little. A tap that is already hung starts from its own delay to its sinks.
proc hang_taps {clock taps registers} {
  set tap_cells {}
  dict for {name tap} $taps {
    dict set tap_cells [[[lindex $tap 0] getInst] getName] 1
  }
  set register_mean [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set wanted {}
  dict for {name tap} $taps {
    lassign $tap input sinks lead
    set delay 25.0
    if {[$input getNet] ne "NULL"} {
      set delay [expr {[mean [lmap pin $sinks {iterm_arrival $pin}]] - [iterm_arrival $input]}]
    }
    dict set wanted $name [expr {$register_mean - $lead - $delay}]
  }
  set best {}
  for {set round 0} {$round < 5} {incr round} {
    # Sources are timed again every round, since moving taps changes their loads. A tap's own net is no source.
    set sources {}
    foreach net [tree_nets $clock] {
      set driver [net_driver_inst $net]
      if {$driver ne "" && [dict exists $tap_cells [$driver getName]]} continue
      lappend sources [list $net {*}[net_source $net]]
    }
    dict for {name tap} $taps {
      lassign $tap input sinks lead
      lassign [$input getAvgXY] ok x y
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [pick_source $sources [dict get $wanted $name] $x $y]
    }
    estimate_parasitics -placement
    set register_mean [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
    set worst 0.0
    dict for {name tap} $taps {
      lassign $tap input sinks lead
      set sink_arrival [mean [lmap pin $sinks {iterm_arrival $pin}]]
      set error [expr {$sink_arrival - ($register_mean - $lead)}]
      dict set wanted $name [expr {[dict get $wanted $name] - $error}]
      set worst [expr {max($worst, abs($error))}]
      if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 1]} {
        dict set best $name [list [$input getNet] [expr {abs($error)}]]
      }
    }
    puts [format "clock taps %s round %d: register mean %.1f, worst tap error %.1f ps" $clock $round $register_mean $worst]
  }

  # A tap can swing between two sources from round to round, so each ends on the source of its smallest error.
  dict for {name tap} $taps {
    lassign $tap input sinks lead
    set net [lindex [dict get $best $name] 0]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
  set register_mean [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set worst 0.0
  dict for {name tap} $taps {
    lassign $tap input sinks lead
    set sink_arrival [mean [lmap pin $sinks {iterm_arrival $pin}]]
    set error [expr {$sink_arrival - ($register_mean - $lead)}]
    set worst [expr {max($worst, abs($error))}]
    puts [format "clock tap %s: input %.1f, sinks %.1f, error %.1f ps" $name [iterm_arrival $input] $sink_arrival $error]
  }
  puts [format "clock taps %s best rounds: register mean %.1f, worst tap error %.1f ps" $clock $register_mean $worst]
}

# Clock gates whose CLK pin hangs on the clock's own tree, not below another gate
proc tree_gates {clock} {
  set nets {}
  foreach net [tree_nets $clock] {
    dict set nets [$net getName] 1
  }
  set gates {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      lappend gates $gate
    }
  }
  return $gates
}

# Clock buffers that drive only sinks, below the clock's port through buffers and clock gates
proc leaf_clock_buffers {clock} {
  set block [ord::get_db_block]
  set nets [list [$block findNet [get_name [get_ports $clock]]]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set output [expr {[string match BUF* $master] ? "Y" : [string match ICG* $master] ? "GCLK" : ""}]
      if {$output eq ""} continue
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
        set inner 1
      }
    }
    if {!$inner} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Moves a leaf buffer onto the centre of its sinks when it stands further away than distance (um). Returns the
# buffers moved.
proc center_leaf_buffers {clock distance} {
  set moved 0
  foreach buffer [leaf_clock_buffers $clock] {
    set xs {}
    set ys {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [[$buffer findITerm Y] getAvgXY] ok x y
    set center_x [expr {round([mean $xs])}]
    set center_y [expr {round([mean $ys])}]
    if {[ord::dbu_to_microns [expr {abs($center_x - $x) + abs($center_y - $y)}]] <= $distance} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Worst slack into a macro's data pins and out of its outputs over the loaded corners: {setup_in setup_out hold_in}
proc macro_slacks {name} {
  set slacks {setup_in {} setup_out {} hold_in {}}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port is_clock]} continue
    set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$check eq "hold" && $side eq "out"} continue
      dict lappend slacks ${check}_$side $slack
    }
  }
  set worst {}
  dict for {key values} $slacks {
    if {![llength $values]} {
      error "clock: $name has no timed path for $key"
    }
    lappend worst [tcl::mathfunc::min {*}$values]
  }
  return $worst
}

# Nets of the clock's tree that drive only buffers and clock gates
proc inner_tree_nets {clock} {
  set nets {}
  foreach net [tree_nets $clock] {
    set inner 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || !([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
        set inner 0
        break
      }
    }
    if {$inner && [llength [$net getITerms]] > 1 && ![llength [$net getBTerms]]} {
      lappend nets $net
    }
  }
  return $nets
}

# The earliest mean arrival that every gate's sinks can reach, hung on an inner tree net within reach (um) of the
# gate. Nets of single-load buffers are passed over, since they are the trunk's delay chain.
proc gate_floor {clock reach} {
  set sources {}
  foreach net [inner_tree_nets $clock] {
    if {[llength [$net getITerms]] <= 2} continue
    lappend sources [net_source $net]
  }
  set floor 0.0
  foreach gate [tree_gates $clock] {
    set input [$gate findITerm CLK]
    set delay [expr {[mean [lmap pin [gate_sinks $gate] {iterm_arrival $pin}]] - [iterm_arrival $input]}]
    lassign [$input getAvgXY] ok x y
    set earliest ""
    foreach source $sources {
      lassign $source arrival source_x source_y
      if {[ord::dbu_to_microns [expr {abs($source_x - $x) + abs($source_y - $y)}]] > $reach} continue
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {$earliest eq ""} {
      set earliest [tcl::mathfunc::min {*}[lmap source $sources {lindex $source 0}]]
    }
    set floor [expr {max($floor, $earliest + $delay)}]
  }
  return $floor
}

# Hangs each clock gate on an inner tree net, behind a chain of delay buffers where no net near the gate is late
# enough, so that the gate's sinks arrive at target (ps). The tree's levels lie some tens of ps apart, and a gate hung
# one level off misses by that much. A gate within tolerance (ps) of the target stays where it is. Leaf nets are left alone, so that the registers on them, which set the target,
# keep their arrival, and so is the port's net, whose driver is weak. A net takes at most gate_limit gates, so that
# no branch of the register tree slows under them. Each round re-picks every gate's net and chain from the measured
# gate delay and the error left.
proc hang_gates {clock gates target buffer_master {gate_limit 3} {tolerance 5.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer_delay 30.0
  set chains {}
  set correction {}
  set count 0
  foreach gate $gates {
    dict set chains [$gate getName] {}
    dict set correction [$gate getName] 0.0
  }
  for {set round 0} {$round < 6} {incr round} {
    set chain_cells {}
    dict for {name chain} $chains {
      foreach cell $chain {
        dict set chain_cells [$cell getName] 1
      }
    }
    set sources {}
    foreach net [inner_tree_nets $clock] {
      set driver [net_driver_inst $net]
      if {$driver ne "" && [dict exists $chain_cells [$driver getName]]} continue
      lappend sources [list $net {*}[net_source $net]]
    }
    set taken {}
    set feeds {}
    foreach gate $gates {
      set chain [dict get $chains [$gate getName]]
      set first [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : [$gate findITerm CLK]}]
      dict set feeds [$gate getName] [$first getNet]
      dict incr taken [$first getNet]
    }
    set picked {}
    foreach gate $gates {
      set name [$gate getName]
      set input [$gate findITerm CLK]
      set sink_mean [mean [lmap pin [gate_sinks $gate] {iterm_arrival $pin}]]
      if {abs($sink_mean - $target) <= $tolerance} continue
      dict incr taken [dict get $feeds $name] -1
      dict set picked $name 1
      set delay [expr {$sink_mean - [iterm_arrival $input]}]
      set wanted [expr {$target - $delay - [dict get $correction $name]}]
      lassign [$input getAvgXY] ok x y
      set best ""
      set best_cost 1e12
      foreach source $sources {
        lassign $source net arrival source_x source_y
        if {[dict exists $taken $net] && [dict get $taken $net] >= $gate_limit} continue
        set gap [expr {$wanted - $arrival}]
        set buffers [expr {$gap > 0 ? int(round($gap / $buffer_delay)) : 0}]
        set distance [ord::dbu_to_microns [expr {abs($source_x - $x) + abs($source_y - $y)}]]
        set cost [expr {2.0 * abs($gap - $buffers * $buffer_delay) + $distance + 10.0 * $buffers}]
        if {$cost < $best_cost} {
          set best [list $net $buffers]
          set best_cost $cost
        }
      }
      $input disconnect
      foreach cell [dict get $chains $name] {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
      lassign $best feed buffers
      dict incr taken $feed
      set chain {}
      for {set index 0} {$index < $buffers} {incr index} {
        set cell [odb::dbInst_create $block $master clkdelay_gate_[incr count]]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkdelay_gate_$count]
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $net
        set feed $net
        lappend chain $cell
      }
      $input connect $feed
      dict set chains $name $chain
    }
    estimate_parasitics -placement
    set worst 0.0
    set worst_gate -
    set chain_delays {}
    set total 0
    foreach gate $gates {
      set name [$gate getName]
      set error [expr {[mean [lmap pin [gate_sinks $gate] {iterm_arrival $pin}]] - $target}]
      if {[dict exists $picked $name]} {
        dict set correction $name [expr {[dict get $correction $name] + 0.7 * $error}]
      }
      if {abs($error) > abs($worst)} {
        set worst $error
        set worst_gate $name
      }
      set chain [dict get $chains $name]
      if {[llength $chain]} {
        set first [iterm_arrival [[lindex $chain 0] findITerm A]]
        set last [iterm_arrival [[lindex $chain end] findITerm Y]]
        lappend chain_delays [expr {($last - $first) / [llength $chain]}]
        incr total [llength $chain]
      }
    }
    if {[llength $chain_delays]} {
      set buffer_delay [mean $chain_delays]
    }
    puts [format "clock gates %s round %d: target %.1f, worst gate error %.1f ps (%s), %d delay buffers of %.1f ps" \
      $clock $round $target $worst $worst_gate $total $buffer_delay]
  }
}

proc arrival_summary_values {values} {
  set values [lsort -real $values]
  return [format "count %d min %.1f mean %.1f max %.1f" [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
}

proc register_clock_pins {clock} {
  set registers {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

proc arrival_summary {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {count 0 min 0 mean 0 max 0}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [dict create count [llength $values] min [lindex $values 0] mean [expr {$sum / [llength $values]}] max [lindex $values end]]
}

proc report_clock_arrivals {file} {
  set out [open $file w]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    lassign [register_clock_pins $clock] registers macros
    foreach {name pins} [list registers $registers macros $macros] {
      set summary [arrival_summary $pins]
      puts $out [format "%-10s %-10s count %5d min %7.1f mean %7.1f max %7.1f" $clock $name \
        [dict get $summary count] [dict get $summary min] [dict get $summary mean] [dict get $summary max]]
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [get_pins [$inst getName]/CLK]
    }
  }
  set summary [arrival_summary $gates]
  puts $out [format "%-10s %-10s count %5d min %7.1f mean %7.1f max %7.1f" any gates \
    [dict get $summary count] [dict get $summary min] [dict get $summary mean] [dict get $summary max]]
  close $out
}
