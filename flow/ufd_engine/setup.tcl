set top ufd_engine

# SYNTHESIS
set vt_flavours {LVT RVT}                 ;# the first gives flops and clock buffers
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_blackboxes {}
set abc_delay_target 700                  ;# ABC sees no wires, flop delays or setup

# SCAN
# DFFHQx4 has no scan twin, so synthesis never uses it and every other rising-edge flop has one.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk {0 18} ring_clk {19 19}}
set scan_max_length 300
set scan_first_stage {*.meta*}          ;# first flop of ufd_sync and ufd_reset_sync

# FLOORPLAN
set utilization 0.53
set utilization_tolerance 0.02
set placement_growth 1.05                 ;# buffers and resizing added after the scan netlist
set tap_share 0.007                       ;# tap and endcap area per core area
set aspect_ratio 1.2                      ;# long side along the south edge
set core_margin 2.16
set macro_halo 1.08
set pin_channel 12.0
set min_row_width 6.0
set bank_master fakeregfile_128x64
set list_master fakeram7_256x32
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set strap_pitch 5.4

# PLACEMENT
set place_flavours {LVT RVT SLVT}          ;# SLVT only where repair needs it
set slvt_limit 0.35
set place_density 0.62
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN* DFFL* SDFL* DHL* DLL*}
set setup_margin 0
