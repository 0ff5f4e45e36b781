# DIE SIZE
# Two rows of four partitions over the south strip, with plain channels between them and beside the outer columns,
# whose west and east pins need room for their wires.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# The partitions' origins in x sit on a grid that both their routing tracks and the global router's gcells divide. On
# the 0.144 um track grid alone, every east edge lay 0.10 um short of a gcell boundary, so the last gcell column was
# 80% inside the partition's M1 to M6 obstructions yet counted open; the global router dropped vias from M7 down to
# M2 there, and 164 of the 170 router markers of runs/top-route-6.rst lay within 1 um of those edges.
set column_pitch [snap [expr {$partition_width + $partition_channel}] $partition_origin_grid]
set column_offset [expr {[snap [expr {$core_margin + $partition_channel}] $partition_origin_grid] - $core_margin}]
set core_width [snap [expr {$column_offset + ($partition_columns - 1) * $column_pitch + $partition_width + $partition_channel}] 0.054]
set core_height [expr {[snap [expr {$strip_height + 2 * $partition_height + $partition_channel}] 0.54] + 0.54}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# PARTITIONS
# u_engine0..3 form the south row west to east and u_engine4..7 the row above. Origins sit on the
# common pitch of the partition's routing tracks so that its pins stay on the top's tracks, and the column pitch
# is rounded down to it so that no channel is wider than planned.
set partitions {}
set keepouts {}
for {set index 0} {$index < 2 * $partition_columns} {incr index} {
  set inst [[ord::get_db_block] findInst u_engine$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_engine$index"
  }
  set column [expr {$index % $partition_columns}]
  set row [expr {$index / $partition_columns}]
  set x [expr {$core_x0 + $column_offset + $column * $column_pitch}]
  set y [expr {[snap [expr {$core_y0 + $strip_height + $row * ($partition_height + $partition_channel)}] 0.192] + 0.192}]
  place_macro -macro_name u_engine$index -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend keepouts [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}

# The grid's rails and straps stop short of the partitions' pin edges (pdn.tcl), so the rows stop with them.
set row_keepouts {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend row_keepouts [list $x0 [expr {$y0 - $partition_pdn_halo}] $x1 [expr {$y1 + $partition_pdn_halo}]]
}
cut_rows_around $row_keepouts $min_row_width

# SOUTH STRIP
# Every cell of the synthesized top belongs in the strip. Buffers added later join no group and may also
# take the channels, which must hold no flop.
set strip_top [expr {[lindex $keepouts 0 1]}]
set region [odb::dbRegion_create [ord::get_db_block] strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $core_y0] [dbu $core_x1] [dbu $strip_top]
set group [odb::dbGroup_create $region strip]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# PINS
# Syndrome bits, then the sidebands with core_clk at the centre, then the grown-edge bits, west to east.
set centre [expr {$die_width / 2}]
spread_pins [bus_bits syn_data 128] south $pin_layer_vertical [expr {$core_x0 + 2}] [expr {$centre - 8}]
spread_pins {syn_valid syn_last syn_ready core_rst_n core_clk edge_valid edge_last edge_ready} south $pin_layer_vertical \
  [expr {$centre - 4}] [expr {$centre + 4}]
spread_pins [bus_bits edge_data 128] south $pin_layer_vertical [expr {$centre + 8}] [expr {$core_x1 - 2}]

# The ring master and the top's own chains sit at the west end of the strip, so their pins come first.
set west_pins [list ring_clk ring_rst_n ring_in_valid {*}[bus_bits ring_in_data 32] ring_out_valid {*}[bus_bits ring_out_data 32] scan_en]
foreach chain [concat [lseq 160 179] [lseq 0 159]] {
  lappend west_pins scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $west_pins west $pin_layer_horizontal [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]
