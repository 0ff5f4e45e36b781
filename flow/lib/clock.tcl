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
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
      set input_net [[$inst findITerm A] getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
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
# wire and load shift the tree a little.
proc hang_taps {clock taps registers} {
  set sources {}
  foreach net [tree_nets $clock] {
    lappend sources [list $net {*}[net_source $net]]
  }
  set register_mean [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set wanted {}
  dict for {name tap} $taps {
    dict set wanted $name [expr {$register_mean - [lindex $tap 2] - 25.0}]
  }
  for {set round 0} {$round < 5} {incr round} {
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
      if {$round == 4} {
        puts [format "clock tap %s: input %.1f, sinks %.1f, error %.1f ps" $name [iterm_arrival $input] $sink_arrival $error]
      }
    }
    puts [format "clock taps %s round %d: register mean %.1f, worst tap error %.1f ps" $clock $round $register_mean $worst]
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
