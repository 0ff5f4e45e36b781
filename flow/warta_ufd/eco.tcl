repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Port and repair buffers can land in the die margin or over a partition, far from any row, where the legalizer
# fails. Each is brought into the core and then moved to the nearest spot beside the partition under it that lies
# inside the core and off every partition.
# A spot counts only if the free band there is at least min_row_width deep. A sliver between a partition and the
# core edge (one row above the north row at FWD_DEPTH 8) holds a cell, but not the west pins' buffers piled into it.
proc evict_from_partitions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [ord::microns_to_dbu $::min_row_width]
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
      set band_width [expr {max($width, $depth)}]
      set band_height [expr {max($height, $depth)}]
      foreach spot [list [list [expr {[$box xMin] - $width}] $y [expr {[$box xMin] - $band_width}] $y $band_width $height] \
                         [list [$box xMax] $y [$box xMax] $y $band_width $height] \
                         [list $x [expr {[$box yMin] - $height}] $x [expr {[$box yMin] - $band_height}] $width $band_height] \
                         [list $x [$box yMax] $x [$box yMax] $width $band_height]] {
        lassign $spot sx sy bx by bw bh
        if {$bx < [$core xMin] || $by < [$core yMin] || $bx + $bw > [$core xMax] || $by + $bh > [$core yMax]} continue
        set clear 1
        foreach other $boxes {
          if {!($bx + $bw <= [$other xMin] || $bx >= [$other xMax] || $by + $bh <= [$other yMin] || $by >= [$other yMax])} {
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
