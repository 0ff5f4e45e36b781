# The top's core_clk registers grouped by the clock gate or tap above them, each group's arrival range and worst
# clock slew at SS, the partition clock pins' arrivals, and optionally the clock path to the latest register of some
# groups, stage by stage. A report for reading the tree, with no verdict: scripts/clock_report.tcl holds the limits.
#
#   env FLOW_ROOT=$PWD FLOW_LEVEL=warta_ufd FLOW_BUILD=$PWD/build/warta_ufd FLOW_BLOCKS=ufd_engine FLOW_THREADS=2 \
#     GROUPS_DB=build/warta_ufd/5_groute.odb [GROUPS_ROUTES=clock|all] [GROUPS_SPEF=FILE] [GROUPS_ADJUSTMENTS=...] \
#     [GROUPS_TRACE="g_link[0].u_edge_link.u_out_gate.u_cell ..."] openroad -no_init -no_splash -exit scripts/clock_groups.tcl
#
# Parasitics come from GROUPS_SPEF, or else from global routes made in the session with the level's route settings
# (or GROUPS_ADJUSTMENTS, layer and adjustment pairs): of the clock nets alone, as the tree stage balances on, or of
# every net (GROUPS_ROUTES=all), as the global-route stage routes them.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl
source $root/flow/$level/route.tcl
load_design $::env(GROUPS_DB) {SS}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_parasitics_model
if {[info exists ::env(GROUPS_SPEF)]} {
  read_spef $::env(GROUPS_SPEF)
} else {
  set routes [expr {[info exists ::env(GROUPS_ROUTES)] ? $::env(GROUPS_ROUTES) : "clock"}]
  if {$routes eq "clock"} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
      }
    }
  } elseif {$routes ne "all"} {
    error "clock_groups: GROUPS_ROUTES must be clock or all, not $routes"
  }
  if {[info exists ::env(GROUPS_ADJUSTMENTS)]} {
    set route_adjustments $::env(GROUPS_ADJUSTMENTS)
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

# The gate or tap above a register, through the buffers of its subtree
proc group_head {pin} {
  set node [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver_inst $node]
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clktap* [$driver getName]]} {
      return [$driver getName]
    }
    set node [[$driver findITerm A] getNet]
  }
  error "clock_groups: no gate or tap above [get_full_name $pin]"
}

lassign [register_clock_pins core_clk] registers
set groups {}
foreach pin $registers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "clock_groups: no arrival at [get_full_name $pin]"
  }
  dict lappend groups [string map {\\ ""} [group_head $pin]] [list $arrival [get_property $pin slew_max] [get_full_name $pin]]
}
if {[dict size $groups] == 0} {
  error "clock_groups: no top register on core_clk"
}
set rows {}
set all {}
dict for {head items} $groups {
  set arrivals [lsort -real [lmap item $items {lindex $item 0}]]
  set slews [lsort -real [lmap item $items {lindex $item 1}]]
  lappend all {*}$arrivals
  lappend rows [list $head [llength $items] [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end] [lindex $slews end]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row head count low average high slew
  puts [format "group %-50s %4d min %6.1f mean %6.1f max %6.1f spread %5.1f slew %6.1f" $head $count $low $average \
    $high [expr {$high - $low}] $slew]
}
set all [lsort -real $all]
puts [format "top registers %d min %.1f max %.1f skew %.1f" [llength $all] [lindex $all 0] [lindex $all end] \
  [expr {[lindex $all end] - [lindex $all 0]}]]
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  lappend pins [format "%s %.1f" [$inst getName] [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]]
}
puts "partition pins [join [lsort $pins] {, }]"

# Stage by stage from the port to one clock pin
proc trace {pin_name} {
  set current [sta::sta_to_db_pin [get_pins $pin_name]]
  set rows {}
  while 1 {
    set net [$current getNet]
    set driver [net_driver_inst $net]
    if {$driver eq ""} break
    set gate [string match ICG* [[$driver getMaster] getName]]
    set input [expr {$gate ? "CLK" : "A"}]
    set arrival_in [get_property [get_pins [$driver getName]/$input] arrival_max_rise]
    set arrival_out [get_property [get_pins [$driver getName]/[expr {$gate ? "GCLK" : "Y"}]] arrival_max_rise]
    set arrival_load [get_property [get_pins [$current getName]] arrival_max_rise]
    lassign [[$driver findITerm $input] getAvgXY] ok x0 y0
    lassign [$current getAvgXY] ok x1 y1
    lappend rows [format "  %-50s %-22s in %6.1f cell %5.1f wire %5.1f over %6.1f um fanout %3d slew %6.1f" \
      [$driver getName] [[$driver getMaster] getName] $arrival_in [expr {$arrival_out - $arrival_in}] \
      [expr {$arrival_load - $arrival_out}] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] \
      [expr {[llength [$net getITerms]] - 1}] [get_property [get_pins [$current getName]] slew_max]]
    set current [$driver findITerm $input]
  }
  puts "trace $pin_name"
  foreach row [lreverse $rows] {
    puts $row
  }
}
if {[info exists ::env(GROUPS_TRACE)]} {
  foreach name $::env(GROUPS_TRACE) {
    if {![dict exists $groups $name]} {
      error "clock_groups: no group $name"
    }
    set latest [lindex [lsort -real -index 0 [dict get $groups $name]] end]
    trace [string map {\\ ""} [lindex $latest 2]]
  }
}
