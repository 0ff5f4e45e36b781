# REPAIR AFTER THE TREE
set hold_margin 10                        ;# flat timing reads a block's hold a few ps worse than alone
set hold_buffer_limit 25                   ;# per cent of instances; the link stages face the partitions across short wires
# Repeaters at most 200 um apart and 20% margin on slew and load (doc/floorplan_notes.rst). The spacing must exceed
# a crossing of the south row (116 um of partition, about 130 um from the strip to the row channel): at 100 um repair
# put a repeater over the partition, the legaliser moved it into a channel up to 70 um aside, and the wire then ran
# round the partition. In runs/top-route-7.rst such a net into u_engine7/syn_data[118] carried 76 fF and 511 ps on
# the global routes (setup -503 ps before repair, -81.5 ps after it).
set repair_design_args {-max_wire_length 200 -slew_margin 20 -cap_margin 20}
# A strip net of 75 loads behind one BUFx8 crossed 60 um on M2 and M3 and slewed 414 ps at SS in runs/top-route-6.rst
# (limit 320), so repair also splits nets by fanout.
set repair_max_fanout 24
# The partitions' inputs carry an 80 ps slew limit in their views (doc/floorplan_notes.rst). In runs/top-route-6.rst
# 23 of them missed it behind drivers 60 to 130 um away: ring inputs on the west and east edges reached through the
# channels, and syndrome inputs of the north row reached across the south row. An input whose driver lies further
# than pin_buffer_distance gets a buffer of its own just outside the pin's edge, in the channel, so that the pin sees
# only a short wire.
set pin_buffer_master BUFx6f_ASAP7_75t_L
set pin_buffer_distance 40.0              ;# um, Manhattan from the driver's pin
set pin_buffer_offset 1.6                 ;# um outside the partition's edge, past the rows' 1.08 um halo
set partition_clock_pins {core_clk ring_clk}

# GLOBAL ROUTE REPAIR
set route_setup_margin 0

# DETAILED ROUTE
# About 100 markers on M5 and V4 stayed from the 8th pass on, and the stubborn-tiles passes that followed grew past
# 44 GB, so the router stops after its tenth pass and leaves what remains to the reports.
set route_iterations 10

# GLOBAL ROUTE
# The global router holds back 10% of M2 to M7 for detailed routing. Capacity held back costs the clock: the strip's
# clock nets below the gates and taps detour on the global routes. On the 36 um strip the top's registers spread
# 139 ps at SS on global routes with 20 to 30% held back, 83 ps with 10% and 51 ps with none, but with none
# detailed routing could not realise the routes (50,891, 26,472 and 24,405 violations in three passes against
# 17,395 and 2,992), nor with M2 and M3 held back alone (28,623 after the first pass); see runs/top-route-9.rst.
# On the 44 um strip (setup.tcl) the same placement spreads them 114 ps with 20 to 30% held back, 86 ps with 10% on
# M4 to M7 and 25 to 30% on M2 and M3, 77 ps with 10% everywhere and 60 ps with none, and detailed routing of the
# 10% routes left 21,724 violations after its first pass (runs/top-route-10.rst). M8 has no capacity (GLOBAL ROUTE
# LAYERS below).
set route_adjustments {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10 M8 1.00}

# FILL
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# GLOBAL ROUTE LAYERS
# The global router closes the last free layer over a macro when the layer above it lies outside the routing range,
# which shut M7 over the partitions (their obstructions reach M6) and sent the north row's clock wires round the
# south row. It therefore routes up to M8 with no capacity there, so M7 stays open and no guide reaches M8; detailed
# routing keeps to M2 to M7. M8 gets the extraction rules' resistance so that the parasitics model has it.
if {[info commands set_kit_parasitics_model] eq ""} {
  rename set_parasitics_model set_kit_parasitics_model
  proc set_parasitics_model {} {
    set_kit_parasitics_model
    set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.489E-01
    set_routing_layers -signal [lindex $::signal_layers 0]-M8 -clock [join $::clock_layers -]
  }
}

# PARTITION INPUT BUFFERS AND FANOUT
# The repair after the tree first gives distant partition inputs their pin buffers, so that repair then sizes the
# driver of the long wire to the buffer. Once global routes exist the buffers stay as they are, since new nets would
# have no routes to estimate. Every repair of the top splits nets by fanout.
proc buffer_partition_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_buffer_master]
  set limit [expr {round($::pin_buffer_distance * [$block getDbUnitsPerMicron])}]
  set offset [expr {round($::pin_buffer_offset * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $::partition_clock_pins [[$iterm getMTerm] getName]] >= 0} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok px py
      if {abs($dx - $px) + abs($dy - $py) <= $limit} continue
      # Just outside the edge that the pin lies on.
      set edges [list [expr {abs($py - $y0)}] S [expr {abs($py - $y1)}] N [expr {abs($px - $x0)}] W [expr {abs($px - $x1)}] E]
      set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
      switch $edge {
        S { set location [list $px [expr {$y0 - $offset - [$master getHeight]}]] }
        N { set location [list $px [expr {$y1 + $offset}]] }
        W { set location [list [expr {$x0 - $offset - [$master getWidth]}] $py] }
        E { set location [list [expr {$x1 + $offset}] $py] }
      }
      set name pinbuf_[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block net_$name]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm Y] connect $pin_net
      [$buffer findITerm A] connect $net
      incr count
    }
  }
  global_connect
  puts "pin buffers: $count partition inputs further than $::pin_buffer_distance um from their drivers"
  return $count
}
if {[info commands estimate_parasitics_kit] eq ""} {
  set ::parasitics_source ""
  rename estimate_parasitics estimate_parasitics_kit
  proc estimate_parasitics {args} {
    set ::parasitics_source [lindex $args 0]
    estimate_parasitics_kit {*}$args
  }
}
if {[info commands repair_design_kit] eq ""} {
  rename repair_design repair_design_kit
  proc repair_design {args} {
    if {$::parasitics_source eq "-placement" && [buffer_partition_inputs] > 0} {
      estimate_parasitics -placement
    }
    set_max_fanout $::repair_max_fanout [current_design]
    repair_design_kit {*}$args
  }
}
