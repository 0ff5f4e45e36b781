proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SWAP
proc scan_swap {} {
  set db [ord::get_db]
  set enable [scan_port_net $::scan_enable]
  set swapped 0
  foreach inst [[scan_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} continue
    if {![dict exists $::scan_twins $cell]} {
      error "scan: $master on [$inst getName] has no scan twin"
    }
    set twin [$db findMaster [dict get $::scan_twins $cell]_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [scan_block] $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
}

# CLOCK DOMAINS
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq {}} { return "" }
    lassign $driver kind object
    if {$kind eq "port"} { return $object }
    set source [$object getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate that drives a flop's clock pin, or "" for an ungated flop
proc scan_gate_of {inst} {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  if {[lindex $driver 0] eq "pin"} {
    set source [[lindex $driver 1] getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
  }
  return ""
}

proc scan_is_first_stage {inst} {
  return [string match $::scan_first_stage [$inst getName]]
}

proc scan_domains {} {
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [scan_clock_of $inst] $inst
  }
  return $domains
}

# STITCH
# A level can ask for its chains to follow its clock gates: the flops below one gate stay neighbours in a chain, west
# to east, and the gates follow each other by the x of their flops' centre. Shift paths between neighbours then share
# the clock tree down to the gate's own subtree, which leaves little skew for hold repair to make up. Otherwise
# chains are cut by height and run east along their lower half and back west along the upper half.
proc scan_by_gate {} {
  return [expr {[info exists ::scan_order_by_gate] && $::scan_order_by_gate}]
}

proc scan_gate_sequence {flops} {
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [scan_gate_of $inst] [list $x $inst]
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
  }
  set sequence {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend sequence [lindex $member 1]
    }
  }
  return $sequence
}

proc scan_order {flops} {
  if {[scan_by_gate]} {
    set order $flops
  } else {
    set placed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set east [lsort -integer -index 0 [lrange $placed 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $placed $half end]]
    set order {}
    foreach item [concat $east $west] {
      lappend order [lindex $item 2]
    }
  }

  # A chain must not end on a synchronizer's first stage.
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![scan_is_first_stage [lindex $order $i]]} break
  }
  if {$i < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  set last [lindex $order $i]
  set order [concat [lreplace $order $i $i] [list $last]]
  return $order
}

proc scan_stitch {} {
  set domains [scan_domains]
  set report {}
  dict for {clock range} $::scan_chains {
    if {![dict exists $domains $clock]} {
      error "scan: no flops on $clock"
    }
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [dict get $domains $clock]
    if {[scan_by_gate]} {
      set flops [scan_gate_sequence $flops]
    } else {
      set placed {}
      foreach inst $flops {
        lappend placed [list [lindex [$inst getLocation] 1] $inst]
      }
      set flops {}
      foreach item [lsort -integer -index 0 $placed] {
        lappend flops [lindex $item 1]
      }
    }
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $::scan_max_length} {
      error "scan: [llength $flops] flops on $clock need chains of $length, over $::scan_max_length"
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
      set start [expr {($chain - $first) * [llength $flops] / $count}]
      set end [expr {($chain - $first + 1) * [llength $flops] / $count - 1}]
      set order [scan_order [lrange $flops $start $end]]
      scan_connect $chain $order
      lappend report [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    dict unset domains $clock
  }
  dict for {clock flops} $domains {
    error "scan: [llength $flops] flops on clock '$clock' belong to no chain, for example [[lindex $flops 0] getName]"
  }
  return $report
}

proc scan_connect {chain order} {
  set net [scan_port_net $::scan_in_port\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [scan_block] scan_${chain}_[$inst getName]]
      $output connect $net
    }
  }
  set port [[scan_block] findBTerm $::scan_out_port\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $net
}
