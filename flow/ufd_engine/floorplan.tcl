# CORE SIZE
set area [block_cell_area]
set core_area [expr {([dict get $area cells] * $placement_growth + [dict get $area macros]) / ($utilization - $tap_share)}]
set bank_width [[[ord::get_db] findMaster $bank_master] getWidth]
set bank_height [[[ord::get_db] findMaster $bank_master] getHeight]
set list_width [[[ord::get_db] findMaster $list_master] getWidth]
set list_height [[[ord::get_db] findMaster $list_master] getHeight]
set pair_width [expr {2 * [microns $bank_width] + $pin_channel}]
set bank_row [expr {4 * $pair_width}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] 0.432]
if {$core_width < $bank_row + 2 * $macro_halo} {
  puts "floorplan: core width $core_width um is below the bank row, widened"
  set core_width [expr {[snap [expr {$bank_row + 2 * $macro_halo}] 0.432] + 0.432}]
}
set core_height [snap [expr {$core_width / $aspect_ratio}] 0.54]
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

# RECORD BANKS
# Four pairs along the north edge; in each pair the MY copy faces the R0 copy across the pin channel.
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 $bank_master, found [llength $banks]"
}
set bank_x0 [snap [expr {$core_x0 + ($core_width - $bank_row) / 2}] 0.048]
set bank_y0 [snap [expr {$core_y1 - [microns $bank_height]}] 0.048]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$bank_x0 + $pair * $pair_width}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $x $bank_y0] -orientation MY -exact
  set x [expr {$x + [microns $bank_width] + $pin_channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -location [list $x $bank_y0] -orientation R0 -exact
}

# LIST MACROS
# East side below the banks, facing each other across one pin channel.
set lists [instances_of $list_master]
if {[llength $lists] != 2} {
  error "floorplan: expected 2 $list_master, found [llength $lists]"
}
set list_y0 [snap [expr {$bank_y0 - 2 * $macro_halo - [microns $list_height]}] 0.048]
set list_x1 [expr {$core_x1 - [microns $list_width]}]
set list_x0 [expr {$list_x1 - $pin_channel - [microns $list_width]}]
place_macro -macro_name [[lindex $lists 0] getName] -location [list $list_x0 $list_y0] -orientation MY -exact
place_macro -macro_name [[lindex $lists 1] getName] -location [list $list_x1 $list_y0] -orientation R0 -exact
foreach inst [concat $banks $lists] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Slivers narrower than a useful row beside a macro group join the keep-out.
set west [expr {$bank_x0 - $macro_halo}]
if {$west - $core_x0 < $min_row_width} { set west $core_x0 }
set east [expr {$bank_x0 + $bank_row + $macro_halo}]
if {$core_x1 - $east < $min_row_width} { set east $core_x1 }
set bank_keepout [list $west [expr {$bank_y0 - $macro_halo}] $east $core_y1]
set list_keepout [list [expr {$list_x0 - $macro_halo}] [expr {$list_y0 - $macro_halo}] $core_x1 [expr {$bank_y0 - $macro_halo}]]
set keepouts [list $bank_keepout $list_keepout]
cut_rows_around $keepouts $min_row_width
add_blockages $keepouts

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# PINS
# Syndrome bits in the west half and grown-edge bits in the east half of the south edge, sidebands and core_clk at the centre.
set centre [expr {$die_width / 2}]
spread_pins [bus_bits syn_data 128] south $pin_layer_vertical [expr {$core_x0 + 1}] [expr {$centre - 6}]
spread_pins {syn_valid syn_last syn_ready core_rst_n core_clk busy edge_valid edge_last edge_ready} south $pin_layer_vertical \
  [expr {$centre - 4}] [expr {$centre + 4}]
spread_pins [bus_bits edge_data 128] south $pin_layer_vertical [expr {$centre + 6}] [expr {$core_x1 - 1}]

# Scan pins run south to north in chain order, because chains are cut into bands by height.
set west_pins [list scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend west_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend west_pins ring_clk ring_rst_n ring_in_valid {*}[bus_bits ring_in_data 32]
spread_pins $west_pins west $pin_layer_horizontal [expr {$core_y0 + 1}] [expr {$bank_y0 - $macro_halo - 1}]
spread_pins [list ring_out_valid {*}[bus_bits ring_out_data 32]] east $pin_layer_horizontal \
  [expr {$core_y0 + 1}] [expr {$list_y0 - $macro_halo - 1}]
