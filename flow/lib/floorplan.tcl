proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Rows are rebuilt around keep-out boxes {x0 y0 x1 y1} in microns, dropping pieces under min_width.
proc cut_rows_around {boxes min_width} {
  set block [ord::get_db_block]
  set count 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set bounds [$row getBBox]
    set low [$bounds yMin]
    set high [$bounds yMax]
    set free [list [list [$bounds xMin] [$bounds xMax]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[dbu $y1] <= $low || [dbu $y0] >= $high} continue
      set pieces {}
      foreach span $free {
        lassign $span a b
        if {[dbu $x0] > $a} { lappend pieces [list $a [expr {min($b, [dbu $x0])}]] }
        if {[dbu $x1] < $b} { lappend pieces [list [expr {max($a, [dbu $x1])}] $b] }
      }
      set free $pieces
    }
    if {[llength $free] == 1 && $free eq [list [list [$bounds xMin] [$bounds xMax]]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$bounds xMin]
    odb::dbRow_destroy $row
    foreach span $free {
      lassign $span a b
      set start [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
      set sites [expr {($b - $start) / $site_width}]
      if {$sites * $site_width < [dbu $min_width]} continue
      odb::dbRow_create $block ${name}_[incr count] $site $start $low $orient HORIZONTAL $sites $site_width
    }
  }
}

proc add_blockages {boxes} {
  set block [ord::get_db_block]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Pins are spread evenly between from and to (microns along the edge), in list order.
proc spread_pins {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set width [expr {$layer in {M6 M7} ? 0.04 : 0.024}]
  set i 0
  foreach name $names {
    set along [expr {$from + $i * $step}]
    switch $edge {
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    set size [expr {$edge in {south north} ? [list $width 0.24] : [list 0.24 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits $name\[$i\]
  }
  return $bits
}

# Macros must lie inside the core, on the manufacturing grid, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set errors {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend errors "[$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend errors "[$inst getName] is off the manufacturing grid" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "macros: [llength $macros] legal"
}

proc lseq {first last} {
  set values {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend values $i
  }
  return $values
}
