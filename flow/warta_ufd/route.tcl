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
set route_slew_margin 30                  ;# per cent, on the global routes (LAYER CAPACITANCE ON GLOBAL ROUTES)
# The partitions' inputs carry an 80 ps slew limit in their views (doc/floorplan_notes.rst). In runs/top-route-6.rst
# 23 of them missed it behind drivers 60 to 130 um away: ring inputs on the west and east edges reached through the
# channels, and syndrome inputs of the north row reached across the south row. An input whose driver lies further
# than pin_buffer_distance gets a buffer of its own just outside the pin's edge, in the channel, so that the pin sees
# only a short wire.
set pin_buffer_master BUFx6f_ASAP7_75t_L
set pin_buffer_distance 40.0              ;# um, Manhattan from the pin to the far end (driver or furthest load)
set pin_buffer_offset 1.6                 ;# um outside the partition's edge, past the rows' 1.08 um halo
set partition_clock_pins {core_clk ring_clk}

# GLOBAL ROUTE REPAIR
set route_setup_margin 0

# HOLD AFTER GLOBAL ROUTE REPAIR
# The first hold repair on the global routes stopped after four or five buffers (RSZ-0064), and routing changed the
# clock little: in runs/clean-signoff-1.rst -22.5 ps on the global routes became -16.4 ps at sign-off. On the
# legalised and re-routed database a second round inserted 286 buffers and left two endpoints, both behind a
# partition output, where the resizer's buffers did not stay. Such endpoints get delay cells just in front of their
# pins, one round at a time, where setup leaves room.
# In runs/top-route-11.rst this round ended at +10.00 ps on the global routes, and sign-off read -6.78 ps at FF on
# 52 endpoints, all from u_syn_port's skid registers into g_link[0].u_syn_link: routing and extraction took 16.8 ps
# from that class. Paths from the port stages therefore get 25 ps. At 25 ps for every endpoint the round found
# 5,134 of them, where every class but this one met hold at sign-off with 10.
set hold_port_stages {u_syn_port.* u_edge_port.*}
set hold_port_stage_margin 25
set hold_delay_cell HB2xp67_ASAP7_75t_R
set hold_mend_rounds 4
set hold_mend_setup_room 60.0             ;# ps of setup slack that an endpoint must keep
proc repair_hold_again {} {
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_limit} message]} {
    puts "hold repair stopped: $message"
  }
  set port_stage_cells [get_cells $::hold_port_stages]
  if {![llength $port_stage_cells]} {
    error "route: no cell matches the port stages $::hold_port_stages"
  }
  set count 0
  for {set round 1} {$round <= $::hold_mend_rounds} {incr round} {
    # Path ends go stale at the next timing query, so the endpoints are read out first.
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin]
    set candidates [lmap end $ends {get_property $end endpoint}]
    set ends [find_timing_paths -path_delay min -from $port_stage_cells -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::hold_port_stage_margin]
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[lsearch -exact $candidates $pin] < 0} {
        lappend candidates $pin
      }
    }
    set pins {}
    foreach pin $candidates {
      set setup [get_property $pin slack_max]
      if {![$pin is_top_level_port] && [string is double -strict $setup] && $setup > $::hold_mend_setup_room} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      incr count
      puts "hold mend: [get_full_name $pin] [get_property $pin slack_min] ps"
      insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin -buffer_name hold_mend_$count \
        -net_name net_hold_mend_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    estimate_parasitics -global_routing
    puts "hold mend round $round: [llength $pins] endpoints under $::hold_margin ps ($::hold_port_stage_margin ps from the port stages), $count delay cells so far"
  }
  detailed_placement -max_displacement {30 50}
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}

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
    correlate_layer_capacitance
    set_routing_layers -signal [lindex $::signal_layers 0]-M8 -clock [join $::clock_layers -]
  }
}

# LAYER CAPACITANCE ON GLOBAL ROUTES
# The platform's capacitance per layer comes from a correlation on small blocks. On the routed top of
# runs/top-route-11.rst, the extracted capacitance of nets with at least 85% of their length on one layer, against the
# platform's figure for the same wires, had a median ratio of 1.02 on M2 (217 nets), 1.07 on M3 (881), 1.19 on M4
# (237), 1.31 on M5 (173), 1.40 on M6 (201) and 0.82 on M7 (359): the strip and the channels pack long parallel wires
# more densely than those blocks. The 58 slew misses at SS in that build were all long wires that the global routes
# had estimated under the limit, most of them 120 to 150 um of M3 or M5 down a channel (net19944: 6.24 kOhm and
# 38.3 fF extracted for 146 um of M3). Estimates on the global routes therefore take the medians, with M7 left at
# the platform's figure. The placement estimate (set_wire_rc) and the clock's M5 figure are set before this and do
# not change.
set layer_capacitance_ratio {M3 1.07 M4 1.19 M5 1.31 M6 1.40}
proc correlate_layer_capacitance {} {
  set handle [open $::kit_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  foreach {layer ratio} $::layer_capacitance_ratio {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
      error "route: no capacitance for $layer in $::kit_dir/setRC.tcl"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$ratio * $capacitance}]
  }
}

# PARTITION INPUT BUFFERS AND FANOUT
# The repair after the tree first gives distant partition inputs their pin buffers, so that repair then sizes the
# driver of the long wire to the buffer. Once global routes exist the buffers stay as they are, since new nets would
# have no routes to estimate. Every repair of the top splits nets by fanout.
# A partition's outputs get the same: in runs/clean-signoff-1.rst 86 pins missed the slew limit at SS, the worst at
# 445 ps, nearly all the first cell after a north-row partition's output (ring data from the east edges down the
# channels, grown-edge data from the south edges across the south row), each driven about 130 um by the
# partition's own output driver. An output with a load further than pin_buffer_distance gets a buffer of the top just
# outside its edge, which then drives the long wire, so that the partition's driver sees only a short one.
proc pin_buffer_location {box master px py} {
  set offset [expr {round($::pin_buffer_offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  # Just outside the edge that the pin lies on.
  set edges [list [expr {abs($py - $y0)}] S [expr {abs($py - $y1)}] N [expr {abs($px - $x0)}] W [expr {abs($px - $x1)}] E]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    S { return [list $px [expr {$y0 - $offset - [$master getHeight]}]] }
    N { return [list $px [expr {$y1 + $offset}]] }
    W { return [list [expr {$x0 - $offset - [$master getWidth]}] $py] }
    E { return [list [expr {$x1 + $offset}] $py] }
  }
}

proc buffer_partition_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_buffer_master]
  set limit [expr {round($::pin_buffer_distance * [$block getDbUnitsPerMicron])}]
  set inputs 0
  set outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact $::partition_clock_pins [[$iterm getMTerm] getName]] >= 0} continue
      set input [$iterm isInputSignal]
      if {!$input && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] ok px py
      # The far end: the driver of an input, the furthest load or output port of an output.
      set far -1
      foreach other [$net getITerms] {
        if {$other eq $iterm || ($input ? ![$other isOutputSignal] : ![$other isInputSignal])} continue
        lassign [$other getAvgXY] ok ox oy
        set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}]
      }
      if {!$input} {
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] ok ox oy
          if {$ok} { set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}] }
        }
      }
      if {$far <= $limit} continue
      set name pinbuf_[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[pin_buffer_location $box $master $px $py]
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block net_$name]
      $iterm disconnect
      $iterm connect $pin_net
      if {$input} {
        [$buffer findITerm Y] connect $pin_net
        [$buffer findITerm A] connect $net
        incr inputs
      } else {
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm Y] connect $net
        incr outputs
      }
    }
  }
  global_connect
  puts "pin buffers: $inputs partition inputs and $outputs outputs further than $::pin_buffer_distance um from the far end"
  return [expr {$inputs + $outputs}]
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
    # On the global routes the slew margin covers the spread of the capacitance ratios above: the densest channel
    # wires of M3 (the upper tenth) read 1.35 times the platform's figure, 1.26 times the median taken.
    if {$::parasitics_source eq "-global_routing"} {
      set at [lsearch -exact $args -slew_margin]
      if {$at < 0} {
        error "route: repair_design on the global routes without -slew_margin"
      }
      lset args [expr {$at + 1}] $::route_slew_margin
    }
    set_max_fanout $::repair_max_fanout [current_design]
    repair_design_kit {*}$args
  }
}
