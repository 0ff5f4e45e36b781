source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/floorplan.tcl
set_thread_count 4

# Targets the settings do not carry. A copy of the settings may set them too.
foreach {name value} {hold_area_limit 0.08 top_aspect_ratio 2.0 aspect_tolerance 0.15 channel_limit 12.0} {
  if {![info exists $name]} { set $name $value }
}

set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/6_final.odb"}]
set passed 0
set failed 0

proc verdict {ok name value limit {detail ""}} {
  puts [format "%-4s %-16s %-10s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $detail]
  incr ::[expr {$ok ? "passed" : "failed"}]
}

# A target that cannot be measured fails with the reason.
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name - - "not measured: $message"
  }
}

proc finish {} {
  puts "report_targets $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

if {![file readable $database]} {
  verdict 0 database - - "no $database"
  finish
}
read_db $database
set block [ord::get_db_block]

# Hold buffers are the cells repair_timing -hold inserts, which it names holdN.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# CELL CENSUS
# Standard cells exclude taps, endcaps, fill, decaps and macros.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set flavours {L 0 R 0 SL 0}
set unflavoured {}
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_WELLTAP - ENDCAP { set tap_area [expr {$tap_area + $area}]; continue }
    CORE_SPACER { continue }
  }
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold_buffer $inst]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unflavoured [$master getName]
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavours]]

# HOLD BUFFERS
measure hold_buffers {
  if {$cell_area <= 0} { error "no standard cells" }
  set share [expr {$hold_area / $cell_area}]
  set masters [join [lmap {name count} $hold_masters {format "%d %s" $count $name}] ", "]
  verdict [expr {$share < $hold_area_limit}] hold_buffers [format %.4f $share] "<$hold_area_limit" \
    [format "%d cells, %.1f of %.1f um2%s" $hold_count $hold_area $cell_area [expr {$masters eq "" ? "" : ": $masters"}]]
}

# THRESHOLD VOLTAGE MIX
measure slvt_share {
  if {[llength $unflavoured]} { error "[llength $unflavoured] cells of no known flavour: [lrange [lsort -unique $unflavoured] 0 2]" }
  if {!$cell_count} { error "no standard cells" }
  set share [expr {double([dict get $flavours SL]) / $cell_count}]
  verdict [expr {$share <= $slvt_limit}] slvt_share [format %.4f $share] "<=$slvt_limit" \
    "[dict get $flavours SL] of $cell_count cells (LVT [dict get $flavours L], RVT [dict get $flavours R])"
}

set is_top [info exists partition_master]

# UTILIZATION
if {!$is_top} {
  measure utilization {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    verdict [expr {abs($used - $utilization) <= $utilization_tolerance}] utilization [format %.4f $used] \
      "$utilization+-$utilization_tolerance" [format "cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2" \
      $cell_area $tap_area $macro_area $core_area]
  }
}

# OUTLINE
# A partition is judged by its die, the outline the top places.
measure outline {
  set rectangle [[$block getDieAreaPolygon] isRect]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set target [expr {$is_top ? $top_aspect_ratio : $aspect_ratio}]
  set ratio [expr {max($width, $height) / min($width, $height)}]
  set ok [expr {$rectangle && $width >= $height && abs($ratio / $target - 1) <= $aspect_tolerance}]
  verdict $ok outline [format %.3f $ratio] "$target+-[expr {round($aspect_tolerance * 100)}]%" \
    [format "%.3f x %.3f um, %s, long side %s" $width $height [expr {$rectangle ? "rectangle" : "not a rectangle"}] \
    [expr {$width >= $height ? "south" : "west"}]]
}

# CHANNELS
# Every partition is measured to its nearest neighbour east and north, and a partition with none below it to the
# south strip.
if {$is_top} {
  measure channels {
    set boxes {}
    foreach inst [instances_of $partition_master] {
      set b [$inst getBBox]
      lappend boxes [list [$inst getName] [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
    }
    if {[llength $boxes] < 2} { error "[llength $boxes] instances of $partition_master" }
    # The strip's fence is removed at the clock tree, so the strip is taken as planned in the settings.
    set strip_top [expr {[microns [[$block getCoreArea] yMin]] + $strip_height}]

    set gaps {}
    foreach a $boxes {
      lassign $a name ax0 ay0 ax1 ay1
      set east {}
      set north {}
      set below 0
      foreach b $boxes {
        lassign $b other bx0 by0 bx1 by1
        if {$other eq $name} continue
        if {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax0 + 1e-3} { lappend east [expr {$bx0 - $ax1}] }
        if {$bx0 < $ax1 && $ax0 < $bx1} {
          if {$by0 >= $ay0 + 1e-3} { lappend north [expr {$by0 - $ay1}] } elseif {$by0 < $ay0 - 1e-3} { set below 1 }
        }
      }
      if {[llength $east]} { lappend gaps [list "$name east" [tcl::mathfunc::min {*}$east]] }
      if {[llength $north]} { lappend gaps [list "$name north" [tcl::mathfunc::min {*}$north]] }
      if {!$below} { lappend gaps [list "$name strip" [expr {$ay0 - $strip_top}]] }
    }
    set widths {}
    set channels {}
    set strips {}
    set over {}
    foreach gap $gaps {
      lassign $gap where width
      lappend widths $width
      if {[string match *strip $where]} { lappend strips $width } else { lappend channels $width }
      if {$width > $channel_limit + 1e-4 || $width < -1e-4} { lappend over [format "%s %.3f" $where $width] }
    }
    verdict [expr {![llength $over]}] channels [format %.3f [tcl::mathfunc::max {*}$widths]] "<=$channel_limit" \
      [format "%d partitions, %d channels %.3f to %.3f um, %d to the strip %.3f to %.3f um%s" [llength $boxes] \
      [llength $channels] [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] \
      [llength $strips] [tcl::mathfunc::min {*}$strips] [tcl::mathfunc::max {*}$strips] \
      [expr {[llength $over] ? ", out of range: [join $over {, }]" : ""}]]
  }
}

finish
