source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/floorplan.tcl
source $root/scripts/scan_insert.tcl

set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/3_place.odb"}]
load_design $database
set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box {inst} {
  set b [$inst getBBox]
  return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}

proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "port $name has [llength $pins] pins" }
  set b [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  return [list [microns [expr {([$b xMin] + [$b xMax]) / 2}]] [microns [expr {([$b yMin] + [$b yMax]) / 2}]] [$layer getName]]
}

proc pin_side {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_location $name] x y
  if {[near $y [microns [$die yMin]] 0.5]} { return south }
  if {[near $y [microns [$die yMax]] 0.5]} { return north }
  if {[near $x [microns [$die xMin]] 0.5]} { return west }
  if {[near $x [microns [$die xMax]] 0.5]} { return east }
  return inside
}

# Pins lie on one side, in list order along it (ascending x on south, ascending y on west and east).
proc check_pin_row {label names side {from ""} {to ""}} {
  set wrong {}
  set last -1e9
  set disorder 0
  foreach name $names {
    if {[pin_side $name] ne $side} { lappend wrong $name }
    lassign [pin_location $name] x y
    set along [expr {$side in {south north} ? $x : $y}]
    if {$along <= $last} { incr disorder }
    if {($from ne "" && $along < $from) || ($to ne "" && $along > $to)} { lappend wrong $name }
    set last $along
  }
  verdict [expr {![llength $wrong] && !$disorder}] "pins $label" \
    "[llength $names] on $side, [llength $wrong] misplaced [lrange $wrong 0 2], $disorder out of order"
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_width [microns [$die dx]]
set centre [expr {$die_width / 2}]

set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}

# ROUTING LAYERS
set limits [open $root/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
verdict [expr {[lindex $signal_layers 1] eq $top_layer && [lindex $clock_layers 1] eq $top_layer}] "routing layers" \
  "signals [join $signal_layers -], clocks [join $clock_layers -], limit $top_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $top_layer 1 end]} { lappend high [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high]}] "pin layers" "[llength $high] signal pins above $top_layer [lrange $high 0 2]"

if {$level eq "ufd_engine"} {
  # UTILIZATION AND SHAPE
  set area [block_cell_area]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set used [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
  verdict [near $used $utilization $utilization_tolerance] utilization \
    [format "%.3f against %.3f +- %.3f" $used $utilization $utilization_tolerance]
  set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  verdict [near $ratio $aspect_ratio 0.01] "aspect ratio" [format "%.3f (south side long) against %.3f" $ratio $aspect_ratio]

  # MACROS
  set banks {}
  foreach inst [instances_of $bank_master] {
    lappend banks [list [lindex [box $inst] 0] $inst]
  }
  set banks [lsort -real -index 0 $banks]
  set problems {}
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [lindex $banks [expr {2 * $pair}] 1]
    set right [lindex $banks [expr {2 * $pair + 1}] 1]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      lappend problems "pair $pair is [$left getOrient]/[$right getOrient]"
    }
    set width [expr {[lindex [box $right] 0] - [lindex [box $left] 2]}]
    if {![near $width $pin_channel 0.01]} { lappend problems [format "pair %d channel %.3f" $pair $width] }
    lappend channels [list [lindex [box $left] 2] [lindex [box $left] 1] [lindex [box $right] 0] [lindex [box $left] 3]]
    if {$pair > 0} {
      set previous [lindex $banks [expr {2 * $pair - 1}] 1]
      if {![near [lindex [box $previous] 2] [lindex [box $left] 0] 0.001]} { lappend problems "pair $pair back not abutting" }
    }
    foreach inst [list $left $right] {
      if {![near [lindex [box $inst] 3] $core_y1 0.05]} { lappend problems "[$inst getName] off the north edge" }
    }
  }
  verdict [expr {[llength $banks] == 8 && ![llength $problems]}] "bank pairs" "[llength $banks] banks [join $problems {, }]"

  set lists {}
  foreach inst [instances_of $list_master] {
    lappend lists [list [lindex [box $inst] 0] $inst]
  }
  set lists [lsort -real -index 0 $lists]
  set problems {}
  lassign [lmap item $lists {lindex $item 1}] left right
  if {[llength $lists] != 2} {
    lappend problems "[llength $lists] list macros"
  } else {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} { lappend problems "orientation [$left getOrient]/[$right getOrient]" }
    set width [expr {[lindex [box $right] 0] - [lindex [box $left] 2]}]
    if {![near $width $pin_channel 0.01]} { lappend problems [format "channel %.3f" $width] }
    if {![near [lindex [box $right] 2] $core_x1 0.05]} { lappend problems "not on the east edge" }
    set bank_bottom [lindex [box [lindex $banks 0 1]] 1]
    if {[lindex [box $left] 3] > $bank_bottom} { lappend problems "not below the banks" }
    lappend channels [list [lindex [box $left] 2] [lindex [box $left] 1] [lindex [box $right] 0] [lindex [box $left] 3]]
  }
  verdict [expr {![llength $problems]}] "list macros" [join $problems {, }]

  # KEEP-OUTS
  set keepouts $channels
  foreach item [concat $banks $lists] {
    lassign [box [lindex $item 1]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  set intruders {}
  foreach inst $cells {
    set b [box $inst]
    foreach keepout $keepouts {
      if {[overlaps $b $keepout]} { lappend intruders [$inst getName]; break }
    }
  }
  verdict [expr {![llength $intruders]}] "keep-outs, cells" "[llength $intruders] cells in pin channels or halos [lrange $intruders 0 2]"
  set crossing 0
  foreach row [$block getRows] {
    set b [$row getBBox]
    set row_box [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
    foreach keepout $keepouts {
      if {[overlaps $row_box $keepout]} { incr crossing; break }
    }
  }
  verdict [expr {!$crossing}] "keep-outs, rows" "$crossing rows reach into pin channels or halos"

  # PINS
  set sidebands {syn_valid syn_last syn_ready core_rst_n core_clk busy edge_valid edge_last edge_ready}
  check_pin_row syndrome [bus_bits syn_data 128] south "" $centre
  check_pin_row sidebands $sidebands south [lindex [pin_location {syn_data[127]}] 0] [lindex [pin_location {edge_data[0]}] 0]
  check_pin_row grown-edge [bus_bits edge_data 128] south $centre ""
  verdict [near [lindex [pin_location core_clk] 0] $centre 1.0] "core_clk pin" [format "x %.2f, centre %.2f" [lindex [pin_location core_clk] 0] $centre]
  check_pin_row "ring input" [list ring_in_valid {*}[bus_bits ring_in_data 32]] west
  check_pin_row "ring output" [list ring_out_valid {*}[bus_bits ring_out_data 32]] east
  set scan {}
  for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
  }
  check_pin_row scan [concat scan_en $scan] west
} else {
  # PARTITIONS
  set problems {}
  set rows {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_engine$index]
    if {$inst eq "NULL"} { lappend problems "no u_engine$index"; continue }
    if {[$inst getOrient] ne "R0"} { lappend problems "u_engine$index is [$inst getOrient]" }
    dict lappend rows [expr {$index / 4}] [box $inst]
  }
  set gaps {}
  dict for {row boxes} $rows {
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
      lappend gaps [format %.3f $gap]
      if {![near $gap $partition_channel 0.2]} { lappend problems "row $row gap $gap" }
      if {![near [lindex $boxes $i 1] [lindex $boxes 0 1] 0.001]} { lappend problems "row $row not level" }
    }
  }
  dict for {row boxes} $rows {
    set west [expr {[lindex $boxes 0 0] - $core_x0}]
    set east [expr {$core_x1 - [lindex $boxes end 2]}]
    lappend gaps [format %.3f $west] [format %.3f $east]
    if {![near $west $partition_channel 0.2] || ![near $east $partition_channel 0.2]} { lappend problems "row $row edges $west $east" }
  }
  set row_gap [expr {[lindex [dict get $rows 1] 0 1] - [lindex [dict get $rows 0] 0 3]}]
  lappend gaps [format %.3f $row_gap]
  if {![near $row_gap $partition_channel 0.2]} { lappend problems "row gap $row_gap" }
  set strip_top [lindex [dict get $rows 0] 0 1]
  if {![near [expr {$strip_top - $core_y0}] $strip_height 0.3]} { lappend problems "strip [expr {$strip_top - $core_y0}] um" }
  verdict [expr {![llength $problems]}] partitions "channels $gaps [join $problems {, }]"

  # FLOPS IN THE STRIP
  set outside {}
  foreach inst $cells {
    if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lindex [box $inst] 3] > $strip_top + 1e-4} { lappend outside [$inst getName] }
  }
  verdict [expr {![llength $outside]}] "no flop in channels" "[llength $outside] flops above the strip [lrange $outside 0 2]"

  # PINS
  check_pin_row syndrome [bus_bits syn_data 128] south "" $centre
  check_pin_row sidebands {syn_valid syn_last syn_ready core_rst_n core_clk edge_valid edge_last edge_ready} south \
    [lindex [pin_location {syn_data[127]}] 0] [lindex [pin_location {edge_data[0]}] 0]
  check_pin_row grown-edge [bus_bits edge_data 128] south $centre ""
  verdict [near [lindex [pin_location core_clk] 0] $centre 1.0] "core_clk pin" [format "x %.2f, centre %.2f" [lindex [pin_location core_clk] 0] $centre]
  set west {ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en}
  for {set chain 0} {$chain < 180} {incr chain} {
    lappend west scan_in\[$chain\] scan_out\[$chain\]
  }
  set wrong {}
  foreach name [concat $west [bus_bits ring_in_data 32] [bus_bits ring_out_data 32]] {
    if {[pin_side $name] ne "west"} { lappend wrong $name }
  }
  verdict [expr {![llength $wrong]}] "pins ring and scan" "[llength $wrong] off the west edge [lrange $wrong 0 2]"
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI and QN to its scan_out port, across repair buffers and
# the delay cells that the top's repair may use as buffers.
proc is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}
proc fanout_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc source_port {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq {}} { return "" }
    lassign $driver kind object
    if {$kind eq "port"} { return $object }
    set inst [$object getInst]
    if {![is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set seen {}
set problems {}
set lengths {}
dict for {clock range} $scan_chains {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    set length 0
    set previous ""
    set reached 0
    while {1} {
      set targets [fanout_through_buffers $net]
      set flops [lsearch -all -inline -index 0 $targets flop]
      if {[lsearch -exact $targets [list port $scan_out_port\[$chain\]]] >= 0} { set reached 1 }
      if {[llength $flops] > 1} { lappend problems "chain $chain forks after [expr {$previous eq {} ? {its port} : [$previous getName]}]"; break }
      if {![llength $flops]} break
      set next [lindex $flops 0 1]
      if {[dict exists $seen [$next getName]]} { lappend problems "chain $chain meets [$next getName] twice"; break }
      dict set seen [$next getName] $chain
      if {[scan_clock_of $next] ne $clock} { lappend problems "chain $chain holds [$next getName] on [scan_clock_of $next]" }
      if {[source_port [[$next findITerm SE] getNet]] ne $scan_enable} { lappend problems "[$next getName] SE not on $scan_enable" }
      set previous $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} { lappend problems "chain $chain does not reach $scan_out_port\[$chain\]" }
    if {$previous ne "" && [scan_is_first_stage $previous]} { lappend problems "chain $chain ends on [$previous getName]" }
    if {$length == 0 || $length > $scan_max_length} { lappend problems "chain $chain holds $length flops" }
    lappend lengths $length
  }
}
set flops [scan_flops]
set unchained [expr {[llength $flops] - [dict size $seen]}]
if {$unchained} { lappend problems "$unchained scan flops on no chain" }
set other 0
foreach inst $cells {
  if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} { incr other }
}
if {$other} { lappend problems "$other flops without scan" }
verdict [expr {![llength $problems]}] "scan chains" \
  "[llength $lengths] chains, [llength $flops] flops, longest [tcl::mathfunc::max {*}$lengths] [join [lrange $problems 0 4] {, }]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
