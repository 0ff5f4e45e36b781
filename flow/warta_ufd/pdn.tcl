add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION SUPPLY PINS
# Sign-off's drop analysis draws a partition's whole current from the middle of each of its M6 supply pins. One M7
# pair therefore stands over the middle of every partition, and the M8 VDD straps lie over the partitions' M6 VDD
# pins in both rows, so that this current climbs to M8 through a short M7 stub instead of running along M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / 1.0 / $dbu}]
}]]
set pin_centres {}
foreach mpin [[[[lindex $partitions 0 0] getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
set pin_centre [tcl::mathfunc::min {*}$pin_centres]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / 1.0 / $dbu}]
set core_y0 [expr {[$core_box yMin] / 1.0 / $dbu}]

# pdngen places a pair's VSS strap at the offset and its VDD strap one width and spacing further on.
proc pair_offset {vdd_centre origin width spacing pitch} {
  set offset [expr {fmod($vdd_centre - $origin - $width - $spacing, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

set m7_width 0.544
set m7_spacing 0.096
set columns [lsort -real -unique [lmap partition $partitions {lindex $partition 1}]]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set m7_pitch [expr {$column_pitch / round($column_pitch / $m7_target_pitch)}]
set m7_offset [pair_offset [expr {[lindex $partitions 0 1] + ($m7_width + $m7_spacing) / 2}] $core_x0 $m7_width $m7_spacing $m7_pitch]

set m8_width 1.6
set m8_spacing 1.1
set row_phases [lsort -real -unique [lmap partition $partitions {
  expr {fmod([lindex $partition 2] + $pin_centre, $m8_pitch)}
}]]
# The phases lie on a circle of one pitch: where they straddle its end, count the low ones one pitch on.
if {[lindex $row_phases end] - [lindex $row_phases 0] > $m8_pitch / 2} {
  set row_phases [lsort -real [lmap phase $row_phases {expr {$phase < $m8_pitch / 2 ? $phase + $m8_pitch : $phase}}]]
}
if {[lindex $row_phases end] - [lindex $row_phases 0] > $m8_width} {
  error "pdn: the rows' M6 VDD pins lie [expr {[lindex $row_phases end] - [lindex $row_phases 0]}] um apart on the M8 pitch, more than one strap covers"
}
set m8_offset [pair_offset [expr {[lindex $row_phases 0] + $m8_width / 2}] $core_y0 $m8_width $m8_spacing $m8_pitch]
puts [format "pdn: M7 pitch %.4f offset %.3f, M8 offset %.3f (rows' M6 VDD phases %s)" $m7_pitch $m7_offset $m8_offset $row_phases]

# TOP GRID
# M5 and M6 feed the strip and channels; M7 crosses the partitions to reach their M6 pins, and M8 and M9 carry the supply.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays break the via spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the via spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo keeps the top's M5 straps and their vias clear of the partitions' pins: the M5 pins of the south edge and
# the M4 ring pins of the west and east edges. The north edge has no pins, and a full halo there leaves a sliver
# below the core's edge that no strap can reach.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_pdn_halo $partition_pdn_halo $partition_pdn_halo [expr {$partition_pdn_halo / 2}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
