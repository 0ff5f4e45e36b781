# CLOCK BALANCE ON THE ROUTED TOP
# Part of the top's ECO stage, after the data swaps of flow/stages/eco.tcl, in a session of its own.
#
# The tree stage balances core_clk on global routes of the clock nets alone, and detailed routing then moved the
# partition clock pins by up to 33 ps (review case U1): in runs/top-route-5.rst they spread over 46.8 ps at SS
# (217.6 to 264.4 ps) against 14.5 ps at the balance, and the top's registers over 130.8 ps. Here the early sinks
# are delayed on the extracted routes by giving clock cells the next slower flavour (SLVT to LVT to RVT). The
# flavours of a cell share its abstract, so no wire changes and the extraction stays valid.
#
# Only the partition pins are balanced: every pin aims at the latest one at SS. The top's registers stay as they
# are, because the SDC counts the port budgets from the register nearest their mean (at_mean_arrival), so delaying
# them moves every port budget: a trial on the routed database of runs/top-route-5.rst that also aimed them at the
# partitions' registers moved the budgets past the inputs' setup slack. Clock cells that drive only partition pins
# are taken from the largest group to the smallest, and a swap stays only if no pin below it ends more than the
# tolerance past the target and the worst setup and hold slack over the partition's pins stay above their floors (or
# above what they were). Cells can only be slowed, so the latest pin stays where it is.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl

set balance_clock core_clk
set tolerance 2.0                         ;# ps a sink may end past its target
set min_room 1.0                          ;# ps below which a group is left alone
set setup_floor 1.0                       ;# ps, as the data swaps' target
set hold_floor 1.0
set balance_passes 4
set link_pattern {^g_link\\\[(\d+)\\\]\.}

# TIMING OF THE ROUTED DATABASE
# As the ECO stage loads it: the tree stage named each tap's net after its buffer, and registers named after the
# ports that they drive read as the port's net, so both are renamed as the extraction session renamed them.
load_design $build/5_eco.odb {SS FF}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename net_[$net getName]
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$block findBTerm $name] ne "NULL"} {
    regsub {^(.*?)(\[\d+\])?$} $name {\1_reg\2} name
    $inst rename [string map {[ \\[ ] \\]} $name]
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
# The scan enable is left free, as in the data swaps, so that the hold checks see the shift paths too.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
set_propagated_clock [all_clocks]

# CLOCK STRUCTURE
proc output_of {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
    return 0
  }
  set net [[$inst findITerm [output_of $inst]] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# A sink is a partition's clock pin (pN), a register of link stage N (lN) or any other top register (top).
proc sink_owner {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    return p$index
  }
  if {[regexp $::link_pattern [$inst getName] -> index]} {
    return l$index
  }
  return top
}

# The sinks below a clock net, through buffers, inverters and clock gates, as {iterm owner} pairs
array set below {}
proc net_sinks {net} {
  set key [$net getId]
  if {[info exists ::below($key)]} {
    return $::below($key)
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend result {*}[net_sinks [[$inst findITerm [output_of $inst]] getNet]]
    } else {
      lappend result [list $iterm [sink_owner $iterm]]
    }
  }
  set ::below($key) $result
  return $result
}

proc cell_sinks {inst} {
  return [net_sinks [[$inst findITerm [output_of $inst]] getNet]]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc sink_arrival {iterm corner} {
  return [get_property [sta_pin $iterm] [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Arrivals by owner: {owner {count min mean max}}
proc group_figures {corner} {
  set groups {}
  foreach sink [net_sinks [$::block findNet $::balance_clock]] {
    lassign $sink iterm owner
    set arrival [sink_arrival $iterm $corner]
    if {$arrival eq ""} continue
    dict lappend groups $owner $arrival
  }
  set lines {}
  foreach owner [lsort [dict keys $groups]] {
    set values [dict get $groups $owner]
    lappend lines [format "%-4s %-5s %5d %8.1f %8.1f %8.1f" $corner $owner [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  return $lines
}

proc group_header {} {
  return [format "%-4s %-5s %5s %8s %8s %8s" corner owner sinks "min ps" "mean ps" "max ps"]
}

# The spread of the top's registers and of the partition pins at SS
proc spreads {} {
  set registers {}
  set pins {}
  foreach sink [net_sinks [$::block findNet $::balance_clock]] {
    lassign $sink iterm owner
    set arrival [sink_arrival $iterm SS]
    if {$arrival eq ""} continue
    if {[string match p* $owner]} { lappend pins $arrival } else { lappend registers $arrival }
  }
  return [list [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

# SAME-FOOTPRINT FLAVOURS
proc box_shape {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc abstract_of {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_shape $box]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [box_shape $box]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

proc slower_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    return ""
  }
  set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
  if {$candidate ne "NULL" && [llength [get_lib_cells -quiet */[$candidate getName]]]
      && [abstract_of $candidate] eq [abstract_of $master]} {
    return $candidate
  }
  return ""
}

# The tree's cells are dont_touch for the repairs; a balance swap lifts that for the swap alone.
proc swap_to {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $keep
}

# ROOM AND SLACK OF A GROUP
proc targets {} {
  set pins {}
  foreach sink [net_sinks [$::block findNet $::balance_clock]] {
    lassign $sink iterm owner
    if {[string match p* $owner]} { lappend pins [sink_arrival $iterm SS] }
  }
  if {![llength $pins]} {
    error "balance: no partition clock pin on $::balance_clock"
  }
  return [tcl::mathfunc::max {*}$pins]
}

# The least that any sink below a cell may still be delayed at SS
proc room {inst} {
  set least 1e30
  foreach sink [cell_sinks $inst] {
    lassign $sink iterm owner
    set arrival [sink_arrival $iterm SS]
    if {$arrival eq ""} continue
    set least [expr {min($least, $::pin_target - $arrival)}]
  }
  return $least
}

# Worst hold and setup slack over the pins of the sinks below a cell
proc group_slacks {inst} {
  set hold 1e30
  set setup 1e30
  foreach sink [cell_sinks $inst] {
    set sta_inst [get_cells [string map {\\ {}} [[[lindex $sink 0] getInst] getName]]]
    foreach pin [get_pins -of_objects $sta_inst] {
      foreach {property name} {slack_min hold slack_max setup} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
          set $name [expr {min([set $name], $slack)}]
        }
      }
    }
  }
  return [list $hold $setup]
}

# BALANCE
set figures_before [concat [group_figures SS] [group_figures FF]]
set spreads_before [spreads]
set pin_target [targets]
puts [format "balance: target %.1f ps at the partition pins" $pin_target]

set cells {}
foreach inst [$block getInsts] {
  if {![is_clock_cell $inst]} continue
  set owners [lsort -unique [lmap sink [cell_sinks $inst] {lindex $sink 1}]]
  if {[llength [lsearch -all -not -glob $owners p*]]} continue
  lappend cells [list [llength [cell_sinks $inst]] [$inst getName] $inst]
}
set cells [lsort -integer -decreasing -index 0 [lsort -index 1 $cells]]

set swaps {}
set refused 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set kept 0
  foreach cell $cells {
    set inst [lindex $cell 2]
    set before [room $inst]
    if {$before < $min_room} continue
    set from [$inst getMaster]
    set to [slower_master $from]
    if {$to eq ""} continue
    lassign [group_slacks $inst] hold_before setup_before
    swap_to $inst $to
    set after [room $inst]
    lassign [group_slacks $inst] hold_after setup_after
    if {$after < -$tolerance || $setup_after < min($setup_floor, $setup_before)
        || $hold_after < min($hold_floor, $hold_before)} {
      swap_to $inst $from
      incr refused
    } else {
      lappend swaps [list [$inst getName] [$from getName] [$to getName] [format %.1f [expr {$before - $after}]]]
      incr kept
    }
  }
  puts "balance: pass $pass, $kept swaps"
  if {!$kept} break
}
set spreads_after [spreads]

# REPORT
set file $build/reports/5_balance.rpt
set out [open $file w]
puts $out "Clock balance of $balance_clock on 5_eco.odb by flavour swaps, 5_eco.spef, func mode with the scan enable free"
puts $out [format "target at SS: %.1f ps at the partition pins" $pin_target]
foreach {label values} [list before $spreads_before after $spreads_after] {
  lassign $values pin_min pin_max register_min register_max
  puts $out [format "%-6s partition pins %.1f to %.1f ps (%.1f), top registers %.1f to %.1f ps (%.1f), SS" $label \
    $pin_min $pin_max [expr {$pin_max - $pin_min}] $register_min $register_max [expr {$register_max - $register_min}]]
}
puts $out "\nbefore\n[group_header]\n[join $figures_before \n]"
puts $out "\nafter [llength $swaps] swaps ($refused refused)\n[group_header]"
puts $out [join [concat [group_figures SS] [group_figures FF]] \n]
puts $out "\nswaps (cell, from, to, ps taken from the room below it)"
foreach swap $swaps {
  puts $out [format "%-50s %-26s %-26s %s" {*}$swap]
}
close $out
lassign $spreads_after pin_min pin_max register_min register_max
puts [format "balance: %d swaps, partition pins %.1f to %.1f ps, top registers %.1f to %.1f ps at SS" \
  [llength $swaps] $pin_min $pin_max $register_min $register_max]

write_db $build/5_eco.odb

# EXTRACTED TIMING OF THE RESULT
# The swaps change no wire, so 5_eco.spef still holds; each mode is timed again in a fresh session.
set handle [open $build/reports/5_eco.rpt a]
puts $handle "\nafter the clock balance (reports/5_balance.rpt)"
close $handle
foreach mode {func shift} {
  exec env FLOW_ECO_MODE=$mode openroad -no_init -no_splash -exit $root/flow/stages/eco.tcl >@ stdout 2>@ stderr
}
