repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Port and repair buffers can land in the die margin or over a partition, far from any row, where the legalizer
# fails. Each is brought into the core and then moved to the nearest spot beside the partition under it that lies
# inside the core and off every partition.
proc evict_from_partitions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    foreach box $boxes {
      if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} continue
      set best {}
      foreach spot [list [list [expr {[$box xMin] - $width}] $y] [list [$box xMax] $y] \
                         [list $x [expr {[$box yMin] - $height}]] [list $x [$box yMax]]] {
        lassign $spot sx sy
        if {$sx < [$core xMin] || $sy < [$core yMin] || $sx + $width > [$core xMax] || $sy + $height > [$core yMax]} continue
        set clear 1
        foreach other $boxes {
          if {!($sx + $width <= [$other xMin] || $sx >= [$other xMax] || $sy + $height <= [$other yMin] || $sy >= [$other yMax])} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
      }
      if {$best ne {}} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "eco: $moved cells moved off the partitions"
}
evict_from_partitions

# The legalizer keeps cells outside the strip's group out of the strip, so buffers that repair left there join it.
proc adopt_into_strip {} {
  set block [ord::get_db_block]
  set group [$block findGroup strip]
  set box [lindex [[$block findRegion strip] getBoundaries] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "eco: $adopted cells joined the strip"
}
adopt_into_strip
