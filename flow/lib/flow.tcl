set root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source $root/flow/lib/kit.tcl
if {[info exists ::env(FLOW_SETUP)]} {
  source $::env(FLOW_SETUP)
} else {
  source $root/flow/$level/setup.tcl
}
set_thread_count $::env(FLOW_THREADS)

# Hardened blocks and the folders holding their views
set block_views {}
foreach block [split [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}] ","] {
  if {$block eq ""} continue
  set views_root [expr {[info exists ::env(FLOW_VIEWS_ROOT)] ? $::env(FLOW_VIEWS_ROOT) : "$root/build"}]
  dict set block_views $block $views_root/$block/abstract
}

# Placement may use more flavours than synthesis, for repair.
proc flavours {} {
  return [expr {[info exists ::place_flavours] ? $::place_flavours : $::vt_flavours}]
}

proc load_design {odb {corners {SS}}} {
  suppress_message STA 1212
  foreach lef [kit_lefs [flavours]] {
    read_lef $lef
  }
  dict for {block dir} $::block_views {
    read_lef $dir/$block.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_liberty $corner [flavours]] {
      read_liberty {*}$scope $lib
    }
    dict for {block dir} $::block_views {
      read_liberty {*}$scope $dir/${block}_[string tolower $corner].lib
    }
  }
  if {$odb ne ""} {
    read_db $odb
  }
}

# Unmatched names in the SDC stop the session instead of passing as warnings.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    if {[regexp {not found|no valid objects|matches nothing} $message]} {
      error "SDC: $message"
    }
    ::sta::flow_sta_warn $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    error "read_constraints $sdc: $message"
  }
}

proc set_parasitics_model {} {
  source $::kit_dir/setRC.tcl
  # M5 has under half the resistance the platform assumes for clock wires.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc block_cell_area {} {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create cells $cells macros $macros taps $taps]
}

proc threshold_mix {} {
  set mix {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr mix $flavour
      incr total
    }
  }
  return [dict create lvt [dict get $mix L] rvt [dict get $mix R] slvt [dict get $mix SL] total $total]
}

proc report_stage {stage} {
  set file $::build/reports/$stage.rpt
  set area [block_cell_area]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set out [open $file w]
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  set mix [threshold_mix]
  dict for {key value} $mix {
    puts $out "cells_$key $value"
  }
  if {[dict get $mix total]} {
    puts $out [format "slvt_share %.4f" [expr {double([dict get $mix slvt]) / [dict get $mix total]}]]
  }
  dict for {key value} $area {
    puts $out [format "%s_area_um2 %.1f" $key $value]
  }
  if {$core_area > 0} {
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization %.4f" [expr {([dict get $area cells] + [dict get $area macros] + [dict get $area taps]) / $core_area}]]
  }
  close $out
  if {[llength [sta::all_clocks]] == 0} return
  report_worst_slack -max >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
