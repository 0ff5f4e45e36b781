set scope $::env(REPORT_SCOPE)
set corner $::env(REPORT_CORNER)
set passed 0
set failed 0

# BUDGETS
# In ps. The top's own flops are balanced to the partitions' flops, so they share the flat insertion budget.
# Per clock. The ring's tree inside a partition is short (187 registers), so the ring keeps 150 ps of the
# specification's 350 ps inside and takes the rest of the flat 595 ps at the top, where its pins are balanced to the
# latest channel trunk.
set partition_insertion {core_clk 350 ring_clk 150}
set top_insertion {core_clk 245 ring_clk 445}  ;# clock port to each partition clock pin
set flat_insertion 595
set skew_limit 80                         ;# every clock sink of one level, flops and SRAM clock pins
set crossing_skew_limit 100
set sram_lead_range {-35 60}              ;# SRAM pin mean ahead of the register mean; the flow aims within -15 to 60

proc verdict {ok name value limit {detail ""}} {
  puts [format "%-4s %-26s %-8s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $detail]
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name - - "not measured: $message"
  }
}

proc finish {} {
  puts "clock_report $::scope $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# DESIGN
if {$scope eq "flat"} {
  set ::env(REPORT_MODE) func
  if {[catch {source $::env(FLOW_ROOT)/scripts/flat_design.tcl} message]} {
    verdict 0 design - - $message
    finish
  }
} else {
  source $::env(FLOW_ROOT)/flow/lib/flow.tcl
  set_thread_count 4
  suppress_message STA 1212
  set database $::env(REPORT_DB)
  set spef $::env(REPORT_SPEF)
  set partition_view [expr {[info exists partition_master] ? $::env(REPORT_VIEW) : ""}]
  foreach file [concat $database $partition_view [expr {$spef eq "placement" ? "" : $spef}]] {
    if {![file readable $file]} {
      verdict 0 design - - "no $file"
      finish
    }
  }
  foreach lib [kit_liberty $corner [flavours]] {
    read_liberty $lib
  }
  if {$partition_view ne ""} {
    read_liberty $partition_view
  }
  read_db $database

  # Port budgets count from the tree's mean arrival, so the SDC is read once the parasitics are in. Estimated
  # parasitics come after it, because clock nets get their own wire model only once the clocks exist.
  if {$spef ne "placement"} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_constraints $root/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  if {$spef eq "placement"} {
    set_parasitics_model
    estimate_parasitics -placement
  }
  puts "clock_report: $database, [expr {$spef eq "placement" ? "placement estimate" : $spef}], $corner"
}

# SINKS
# Arrivals are the late arrival of the rising edge, counted from the clock's source port.
proc clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} { lappend pins $pin }
  }
  return $pins
}

proc source_arrival {clock} {
  set sources [get_property [get_clocks $clock] sources]
  return [get_property [lindex $sources 0] arrival_max_rise]
}

set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set origins {}
foreach clock $clock_names {
  set arrival [source_arrival $clock]
  dict set origins $clock [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# {{kind clock} {pin_name arrival ...}}, with pins of no clock or several under the clock "none" or "several"
set sinks {}
proc add_sink {kind pin} {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || $arrival < -1e9} {
    dict lappend ::sinks [list $kind none] [get_full_name $pin] 0
  } elseif {[llength $clocks] > 1} {
    dict lappend ::sinks [list $kind several] [get_full_name $pin] 0
  } else {
    set clock [get_full_name [lindex $clocks 0]]
    dict lappend ::sinks [list $kind $clock] [get_full_name $pin] [expr {$arrival - [dict get $::origins $clock]}]
  }
}

set macro_cells [concat $kit_macros [expr {[info exists partition_master] && $scope ne "flat" ? $partition_master : ""}]]
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_cells} continue
  add_sink register $pin
}
foreach master $kit_macros {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
    foreach pin [clock_pins $inst] { add_sink sram $pin }
  }
}
foreach inst [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
  foreach pin [clock_pins $inst] { add_sink gate $pin }
}
if {[info exists partition_master] && $scope ne "flat"} {
  foreach inst [get_cells -quiet -filter "ref_name==$partition_master"] {
    foreach pin [clock_pins $inst] { add_sink partition $pin }
  }
}

proc arrivals {kind clock {within ""}} {
  if {![dict exists $::sinks [list $kind $clock]]} { return {} }
  set values {}
  foreach {name arrival} [dict get $::sinks [list $kind $clock]] {
    if {$within eq "" || [string match $within $name]} { lappend values $arrival }
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [format "min %.1f, mean %.1f, max %.1f over %d" [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

measure sinks {
  set counts {}
  set lost {}
  dict for {key pins} $sinks {
    lassign $key kind clock
    dict incr counts $kind [expr {[llength $pins] / 2}]
    if {$clock in {none several}} {
      foreach {name arrival} $pins { lappend lost "$name ($clock)" }
    }
  }
  if {![dict exists $counts register]} { error "no register clock pins" }
  set counts [lmap {kind count} $counts {format "%d %s pins" $count $kind}]
  verdict [expr {![llength $lost]}] sinks [llength $lost] 0 "[join $counts {, }] on [join $clock_names {, }][expr {[llength $lost] ? ", of no single clock: [lrange $lost 0 4]" : ""}]"
}

# LEVEL
if {$scope ne "flat"} {
  set is_top [info exists partition_master]
  foreach clock $clock_names {
    if {!$is_top && ![dict exists $partition_insertion $clock]} { error "no insertion budget for $clock" }
    set budget [expr {$is_top ? $flat_insertion : [dict get $partition_insertion $clock]}]
    measure insertion_$clock {
      set registers [arrivals register $clock]
      set srams [arrivals sram $clock]
      if {![llength $registers]} { error "no register on $clock" }
      set all [concat $registers $srams]
      verdict [expr {[tcl::mathfunc::max {*}$all] <= $budget}] insertion_$clock [ps [tcl::mathfunc::max {*}$all]] $budget \
        "registers [spread $registers][expr {[llength $srams] ? ", SRAM pins [spread $srams]" : ""}]"
    }

    measure skew_$clock {
      set registers [arrivals register $clock]
      set srams [arrivals sram $clock]
      if {![llength $registers]} { error "no register on $clock" }
      set all [concat $registers $srams]
      set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      verdict [expr {$skew <= $skew_limit}] skew_$clock [ps $skew] $skew_limit \
        "over [llength $registers] registers and [llength $srams] SRAM clock pins"
    }

    if {!$is_top && [llength [arrivals sram $clock]]} {
      measure sram_lead_$clock {
        set lead [expr {[mean [arrivals register $clock]] - [mean [arrivals sram $clock]]}]
        lassign $sram_lead_range low high
        verdict [expr {$lead >= $low && $lead <= $high}] sram_lead_$clock [ps $lead] "$low..$high" \
          "SRAM pin mean ahead of the register mean"
      }
    }

    if {[llength [arrivals gate $clock]]} {
      measure gates_$clock {
        set gates [arrivals gate $clock]
        set register_mean [mean [arrivals register $clock]]
        verdict [expr {[tcl::mathfunc::max {*}$gates] <= $budget}] gates_$clock [ps [tcl::mathfunc::max {*}$gates]] $budget \
          [format "CLK pins %s, %.1f to %.1f ahead of the register mean" [spread $gates] \
          [expr {$register_mean - [tcl::mathfunc::max {*}$gates]}] [expr {$register_mean - [tcl::mathfunc::min {*}$gates]}]]
      }
    }

    if {$is_top} {
      measure partition_pins_$clock {
        set pins [arrivals partition $clock]
        if {![llength $pins]} { error "no partition clock pin on $clock" }
        if {![dict exists $top_insertion $clock]} { error "no partition pin budget for $clock" }
        set pin_budget [dict get $top_insertion $clock]
        foreach {name arrival} [dict get $sinks [list partition $clock]] {
          puts [format "partition %-22s %-8s pin %6.1f" $name $clock $arrival]
        }
        verdict [expr {[tcl::mathfunc::max {*}$pins] <= $pin_budget}] partition_pins_$clock \
          [ps [tcl::mathfunc::max {*}$pins]] $pin_budget "partition clock pins [spread $pins]"
      }
    }
  }
  finish
}

# FLAT
measure insertion_engines_ring {
  set all {}
  foreach name $partitions {
    set values [arrivals register ring_clk $name/*]
    if {![llength $values]} { error "no ring_clk register in $name" }
    set all [concat $all $values]
  }
  verdict [expr {[tcl::mathfunc::max {*}$all] <= $flat_insertion}] insertion_engines_ring \
    [ps [tcl::mathfunc::max {*}$all]] $flat_insertion "ring_clk flops [spread $all]"
}

measure insertion_engines {
  set all {}
  set means {}
  foreach name $partitions {
    set values [concat [arrivals register core_clk $name/*] [arrivals sram core_clk $name/*]]
    if {![llength $values]} { error "no core_clk sink in $name" }
    lappend means [mean $values]
    set all [concat $all $values]
  }
  verdict [expr {[tcl::mathfunc::max {*}$all] <= $flat_insertion}] insertion_engines [ps [tcl::mathfunc::max {*}$all]] \
    $flat_insertion [format "core_clk flops and SRAM pins %s, engine means %.1f to %.1f" [spread $all] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Per partition: its registers' mean and latest arrival (the level scope lists its clock pins' arrivals)
measure partition_table {
  foreach clock {core_clk ring_clk} {
    foreach name $partitions {
      set registers [arrivals register $clock $name/*]
      if {![llength $registers]} {
        verdict 0 partition_$clock - - "$name: no register on $clock"
        continue
      }
      puts [format "partition %-9s %-8s registers mean %6.1f  max %6.1f" $name $clock [mean $registers] \
        [tcl::mathfunc::max {*}$registers]]
    }
  }
}

measure insertion_top {
  set top_registers {}
  foreach {name arrival} [dict get $sinks {register core_clk}] {
    if {![string match u_engine* $name]} { lappend top_registers $arrival }
  }
  verdict [expr {[tcl::mathfunc::max {*}$top_registers] <= $flat_insertion}] insertion_top \
    [ps [tcl::mathfunc::max {*}$top_registers]] $flat_insertion "core_clk flops of the top [spread $top_registers]"
}

# Skew across the boundary is taken over every pair of registers joined through a partition port by wires and
# combinational cells: the capture pin's arrival less the launch pin's, on one clock. Arcs disabled by case analysis
# are not followed.
proc registers_behind {pins} {
  set found {}
  set seen {}
  set queue {}
  foreach pin $pins { lappend queue {*}[$pin vertices] }
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constant]} continue
      switch -- [$edge role] {
        wire - combinational { lappend queue [$edge from] }
        "Reg Clk to Q" { dict set found [get_full_name [$edge from_pin]] 1 }
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

proc drivers {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_driver]} { lappend found $pin }
  }
  return $found
}

proc loads {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_load]} { lappend found $pin }
  }
  return $found
}

proc registers_ahead {pins} {
  set found {}
  set seen {}
  set queue {}
  foreach pin $pins { lappend queue {*}[$pin vertices] }
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup" && ![$edge is_disabled_constant]} { dict set found [get_full_name [$edge from_pin]] 1 }
    }
    $edges finish
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational} && ![$edge is_disabled_constant]} { lappend queue [$edge to] }
    }
    $edges finish
  }
  return [dict keys $found]
}

set arrival_of {}
dict for {key pins} $sinks {
  foreach {name arrival} $pins { dict set arrival_of $name [list [lindex $key 1] $arrival] }
}

measure crossing_skew {
  set ports 0
  set pairs 0
  set unknown {}
  set worst {}
  foreach partition $partitions {
    foreach port [get_pins $partition/*] {
      if {[lindex [split [get_full_name $port] /] end] in $clock_names} continue
      incr ports
      set inside {}
      set outside {}
      set pins [$port connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical]} continue
        if {[$pin is_top_level_port] || ![string match $partition/* [get_full_name $pin]]} {
          lappend outside $pin
        } else {
          lappend inside $pin
        }
      }
      $pins finish
      if {[get_property $port direction] eq "input"} {
        set launches [registers_behind [drivers $outside]]
        set captures [registers_ahead [loads $inside]]
      } else {
        set launches [registers_behind [drivers $inside]]
        set captures [registers_ahead [loads $outside]]
      }

      set arrivals {}
      foreach side {launch capture} names [list $launches $captures] {
        foreach name $names {
          if {![dict exists $arrival_of $name]} { lappend unknown $name; continue }
          lassign [dict get $arrival_of $name] clock arrival
          dict lappend arrivals [list $clock $side] [list $arrival $name]
        }
      }
      foreach clock $clock_names {
        if {![dict exists $arrivals [list $clock launch]] || ![dict exists $arrivals [list $clock capture]]} continue
        set launch [lsort -real -index 0 [dict get $arrivals [list $clock launch]]]
        set capture [lsort -real -index 0 [dict get $arrivals [list $clock capture]]]
        incr pairs [expr {[llength $launch] * [llength $capture]}]
        foreach {captured launched} [list [lindex $capture end] [lindex $launch 0] [lindex $capture 0] [lindex $launch end]] {
          set skew [expr {[lindex $captured 0] - [lindex $launched 0]}]
          if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
            dict set worst $clock [list $skew [lindex $launched 1] [lindex $captured 1] [get_full_name $port]]
          }
        }
      }
    }
  }
  if {[llength $unknown]} { error "[llength $unknown] registers of no known clock arrival: [lrange [lsort -unique $unknown] 0 2]" }
  if {![dict size $worst]} { error "no register pair through $ports partition ports" }
  set largest 0.0
  set details {}
  dict for {clock entry} $worst {
    lassign $entry skew launch capture port
    set largest [expr {max($largest, abs($skew))}]
    lappend details [format "%s %.1f from %s to %s through %s" $clock $skew $launch $capture $port]
  }
  verdict [expr {$largest <= $crossing_skew_limit}] crossing_skew [ps $largest] $crossing_skew_limit \
    "$pairs register pairs through $ports ports, worst [join $details {; }]"
}

finish
