source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own.
proc extract {odb spef} {
  file delete $::build/$spef
  exec env FLOW_EXTRACT_DB=$odb FLOW_EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    $::root/flow/stages/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $::build/$spef]} {
    error "eco: extraction of $odb wrote no $spef"
  }
}

proc load_timing {odb spef sdc} {
  load_design $::build/$odb {SS FF}
  # Verilog allows no net and instance of one name, and the top's tree stage gave each tap's net its buffer's name.
  # The extraction session renames them too, so that the SPEF reader finds their pins.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename net_[$net getName]
    }
  }
  # A register named after the port it drives reads as the port net's name, and the SPEF reader then takes that
  # net's nodes for the register's pins, so such registers take a _reg suffix, here and in the extraction session.
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$block findBTerm $name] ne "NULL"} {
      regsub {^(.*?)(\[\d+\])?$} $name {\1_reg\2} name
      $inst rename [string map {[ \\[ ] \\]} $name]
    }
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $::build/$spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Worst slack, total negative slack and failing endpoints per corner
proc slack_table {} {
  set lines {}
  foreach {corner side check} {SS max setup FF max setup SS min hold FF min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst INF
    if {[llength $ends]} {
      set worst [format %.2f [get_property [lindex $ends 0] slack]]
    }
    set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    lappend lines [format "%-6s %-6s %10s %10.2f %8d" $corner $check $worst $tns [llength $failing]]
  }
  return $lines
}

proc slack_header {} {
  return [format "%-6s %-6s %10s %10s %8s" corner check "worst ps" "tns ps" failing]
}

# SIGN-OFF REPORT
# The written database is timed in fresh sessions of this script, one per mode, on its own extraction.
if {[info exists ::env(FLOW_ECO_MODE)]} {
  set mode $::env(FLOW_ECO_MODE)
  load_timing 5_eco.odb 5_eco.spef $root/constraints/$level.$mode.sdc
  set file $build/reports/5_eco.rpt
  set out [open $file a]
  puts $out "\n$mode mode, 5_eco.spef"
  puts $out [slack_header]
  puts $out [join [slack_table] \n]
  close $out
  report_checks -path_delay max -scenes SS -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $file
  report_checks -path_delay min -scenes FF -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $file
  exit
}

# A failed run must leave no database behind for the next stage.
file delete $build/5_eco.odb
set file $build/reports/5_eco.rpt
file delete $file

# ROUTED PARASITICS
extract 5_route.odb 5_route.spef
load_timing 5_route.odb 5_route.spef $root/constraints/$level.func.sdc
# The scan enable is left free, so that the hold check after each swap sees the shift paths too.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

set before [slack_table]
puts "eco: before\n[slack_header]\n[join $before \n]"

# SAME-FOOTPRINT FLAVOURS
# A master's abstract is its size, its pin shapes and its obstructions on routing and cut layers. The kit's
# flavours of a cell differ only in the implant layers, and a swap is made only where that holds.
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

set faster_masters {}
proc faster_master {master} {
  set name [$master getName]
  if {[dict exists $::faster_masters $name]} {
    return [dict get $::faster_masters $name]
  }
  set found ""
  if {[regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    set next [dict get {R L L SL} $flavour]
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$candidate ne "NULL" && [llength [get_lib_cells -quiet */[$candidate getName]]]
        && [abstract_of $candidate] eq [abstract_of $master]} {
      set found $candidate
    }
  }
  dict set ::faster_masters $name $found
  return $found
}

# Clock-tree cells, clock gates, macros, fill and dont_touch cells keep their masters.
proc swappable {inst sta_inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# SLVT AREA
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cell_area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set slvt_area [expr {$slvt_area + [master_area $master]}]
  }
}
set slvt_area_before $slvt_area

proc slvt_change {from to} {
  set area [master_area $to]
  if {[string match *_SL [$to getName]]} {
    set ::slvt_area [expr {$::slvt_area + $area}]
  }
  if {[string match *_SL [$from getName]]} {
    set ::slvt_area [expr {$::slvt_area - $area}]
  }
}

# Cell delays on the data part of a path, after its launch clock pin or input port
proc path_stages {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set stages {}
  set data 0
  set previous 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$data && [$pin is_driver] && ![$pin is_top_level_port]} {
      lappend stages [list [expr {$arrival - $previous}] [$pin instance]]
    }
    if {[get_full_name $pin] eq $start} {
      set data 1
    }
    set previous $arrival
  }
  return $stages
}

# Worst hold and setup slack over an instance's pins
proc instance_slacks {sta_inst} {
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    foreach {property name} {slack_min hold slack_max setup} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        set $name [expr {min([set $name], $slack)}]
      }
    }
  }
  return [list $hold $setup]
}

# SWAPS
# Each batch takes one cell from every failing path, worst path first, and gives the slowest eligible stage the next
# faster flavour. Hold is read over both corners after the batch. A swap that takes a cell's hold slack below the
# margin (or below what it was), or slows the worst path through it, is undone and the cell is left alone.
set target [expr {$setup_margin + 1.0}]  ;# ps, against rounding between this session and sign-off
set hold_floor [expr {[info exists hold_margin] ? $hold_margin : 0.0}]
set swaps {}
set frozen {}
set undone 0
for {set batch 1} {$batch <= 40} {incr batch} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target \
    -sort_by_slack]
  if {![llength $ends]} break

  # Path ends go stale at the next timing query, so every path is read out first.
  set paths {}
  foreach end $ends {
    lappend paths [path_stages $end]
  }

  set picks {}
  foreach stages $paths {
    set best {}
    foreach stage $stages {
      lassign $stage delay sta_inst
      set inst [sta::sta_to_db_inst $sta_inst]
      set name [$inst getName]
      if {[dict exists $picks $name] || [dict exists $frozen $name] || ![swappable $inst $sta_inst]} continue
      set master [faster_master [$inst getMaster]]
      if {$master eq ""} continue
      set share [expr {($slvt_area + [master_area $master]) / $cell_area}]
      if {[string match *_SL [$master getName]] && $share > $slvt_limit} continue
      if {![llength $best] || $delay > [lindex $best 0]} {
        set best [list $delay $name $inst $sta_inst $master]
      }
    }
    if {[llength $best]} {
      lassign $best delay name inst sta_inst master
      dict set picks $name [list $inst $sta_inst [$inst getMaster] $master [instance_slacks $sta_inst]]
      slvt_change [$inst getMaster] $master
    }
  }
  if {![dict size $picks]} break

  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to
    $inst swapMaster $to
  }

  set kept 0
  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to slacks
    lassign $slacks hold_before setup_before
    lassign [instance_slacks $sta_inst] hold setup
    if {$hold < min($hold_floor, $hold_before) || $setup < $setup_before - 0.01} {
      $inst swapMaster $from
      slvt_change $to $from
      dict set frozen $name 1
      incr undone
      puts [format "eco: %s back to %s, hold %.2f ps, setup %.2f ps" $name [$from getName] $hold $setup]
    } else {
      lappend swaps [list $name [$from getName] [$to getName]]
      incr kept
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  puts [format "eco: batch %d, %d failing paths, %d swaps kept of %d, worst setup %.2f ps" $batch [llength $paths] \
    $kept [dict size $picks] $worst]
}

set setup_swaps [llength $swaps]

# HOLD SWAPS
# Hold repair on global routes resizes and inserts against estimated wires, and can leave a few ps on the routed
# database. Each batch takes one cell from every path under the hold target, the data stage with the most setup slack,
# and gives it the next slower flavour. A swap that takes the cell's setup slack below the setup target, or its hold
# slack below what it was, is undone and the cell is left alone.
proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return ""
  }
  set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
  if {$candidate ne "NULL" && [llength [get_lib_cells -quiet */[$candidate getName]]]
      && [abstract_of $candidate] eq [abstract_of $master]} {
    return $candidate
  }
  return ""
}

set hold_target 1.0  ;# ps, against rounding between this session and sign-off
set hold_undone 0
for {set batch 1} {$batch <= 20} {incr batch} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target \
    -sort_by_slack]
  if {![llength $ends]} break
  set paths {}
  foreach end $ends {
    lappend paths [path_stages $end]
  }

  set picks {}
  foreach stages $paths {
    set best {}
    foreach stage $stages {
      lassign $stage delay sta_inst
      set inst [sta::sta_to_db_inst $sta_inst]
      set name [$inst getName]
      if {[dict exists $picks $name] || [dict exists $frozen $name] || ![swappable $inst $sta_inst]} continue
      set master [slower_master [$inst getMaster]]
      if {$master eq ""} continue
      set slacks [instance_slacks $sta_inst]
      set setup [lindex $slacks 1]
      if {$setup < $target + 10.0} continue
      if {![llength $best] || $setup > [lindex $best 0]} {
        set best [list $setup $name $inst $sta_inst $master $slacks]
      }
    }
    if {[llength $best]} {
      lassign $best setup name inst sta_inst master slacks
      dict set picks $name [list $inst $sta_inst [$inst getMaster] $master $slacks]
      slvt_change [$inst getMaster] $master
    }
  }
  if {![dict size $picks]} break

  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to
    $inst swapMaster $to
  }

  set kept 0
  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to slacks
    lassign $slacks hold_before setup_before
    lassign [instance_slacks $sta_inst] hold setup
    if {$setup < $target || $hold < $hold_before - 0.01} {
      $inst swapMaster $from
      slvt_change $to $from
      dict set frozen $name 1
      incr hold_undone
      puts [format "eco: %s back to %s, hold %.2f ps, setup %.2f ps" $name [$from getName] $hold $setup]
    } else {
      lappend swaps [list $name [$from getName] [$to getName]]
      incr kept
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
  puts [format "eco: hold batch %d, %d paths under %.1f ps, %d swaps kept of %d, worst hold %.2f ps" $batch \
    [llength $paths] $hold_target $kept [dict size $picks] $worst]
}
set hold_swaps [expr {[llength $swaps] - $setup_swaps}]
incr undone $hold_undone

# SLEW SWAPS
# Repair on the global routes meets the slew limit on estimated wires, and extraction can leave a net a few percent
# over. Each round gives the driver of every net over the target the next faster flavour, which sharpens its edge
# on the same wire. A swap that takes the driver's hold slack below the margin (or below what it was) is undone.
# The target keeps 5% from the limit for the difference between this extraction and sign-off's.
proc slew_violators {target} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set sta_inst [$driver instance]
      dict set drivers [get_full_name $sta_inst] [list $sta_inst $slew]
    }
  }
  return $drivers
}

set slew_limit 320.0                      ;# ps, the cells' max_transition
set slew_target [expr {0.95 * $slew_limit}]
set slew_undone 0
set slew_start [llength $swaps]
for {set round 1} {$round <= 4} {incr round} {
  set drivers [slew_violators $slew_target]
  if {![dict size $drivers]} break
  set picks {}
  dict for {name entry} $drivers {
    lassign $entry sta_inst slew
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[dict exists $frozen $name] || ![swappable $inst $sta_inst]} continue
    set master [faster_master [$inst getMaster]]
    if {$master eq ""} continue
    if {[string match *_SL [$master getName]]
        && ($slvt_area + [master_area $master]) / $cell_area > $slvt_limit} continue
    dict set picks $name [list $inst $sta_inst [$inst getMaster] $master [instance_slacks $sta_inst]]
    slvt_change [$inst getMaster] $master
  }
  if {![dict size $picks]} break

  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to
    $inst swapMaster $to
  }

  set kept 0
  dict for {name pick} $picks {
    lassign $pick inst sta_inst from to slacks
    lassign $slacks hold_before setup_before
    lassign [instance_slacks $sta_inst] hold setup
    if {$hold < min($hold_floor, $hold_before)} {
      $inst swapMaster $from
      slvt_change $to $from
      dict set frozen $name 1
      incr slew_undone
      puts [format "eco: %s back to %s, hold %.2f ps" $name [$from getName] $hold]
    } else {
      lappend swaps [list $name [$from getName] [$to getName]]
      incr kept
    }
  }
  puts [format "eco: slew round %d, %d drivers over %.1f ps, %d swaps kept of %d" $round [dict size $drivers] \
    $slew_target $kept [dict size $picks]]
}
set slew_swaps [expr {[llength $swaps] - $slew_start}]
incr undone $slew_undone
set drivers [slew_violators $slew_limit]
if {[dict size $drivers]} {
  puts "eco: [dict size $drivers] drivers still over the slew limit of $slew_limit ps"
}

set after [slack_table]
set left [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
if {[llength $left]} {
  puts "eco: [llength $left] endpoints still miss setup"
}
set left [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
if {[llength $left]} {
  puts "eco: [llength $left] endpoints still miss hold"
}

# SUMMARY
set mix [threshold_mix]
set out [open $file w]
puts $out "Same-footprint swaps on 5_route.odb, func mode with the scan enable free, 5_route.spef"
puts $out "\nbefore"
puts $out [slack_header]
puts $out [join $before \n]
puts $out "\nafter [llength $swaps] swaps ($setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew),\
  $undone undone"
puts $out [slack_header]
puts $out [join $after \n]
puts $out [format "\nslvt_area_share %.4f (before %.4f, limit %.2f)" [expr {$slvt_area / $cell_area}] \
  [expr {$slvt_area_before / $cell_area}] $slvt_limit]
puts $out [format "slvt_cell_share %.4f" [expr {double([dict get $mix slvt]) / [dict get $mix total]}]]
puts $out "\nswaps"
foreach swap $swaps {
  puts $out [format "%-50s %-28s %s" {*}$swap]
}
close $out
puts [format "eco: %d swaps, %d undone, SLVT %.2f%% of the cell area" [llength $swaps] $undone \
  [expr {100 * $slvt_area / $cell_area}]]

write_db $build/5_eco.odb

# EXTRACTED TIMING OF THE RESULT
extract 5_eco.odb 5_eco.spef
foreach mode {func shift} {
  exec env FLOW_ECO_MODE=$mode openroad -no_init -no_splash -exit $root/flow/stages/eco.tcl >@ stdout 2>@ stderr
}
