set top warta_ufd

# SYNTHESIS
set vt_flavours {LVT RVT}                 ;# the first gives flops and clock buffers
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_blackboxes {ufd_engine}
set abc_delay_target 700                  ;# ABC sees no wires, flop delays or setup

# SCAN
# DFFHQx4 has no scan twin, so synthesis never uses it and every other rising-edge flop has one.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk {160 178} ring_clk {179 179}}
set scan_max_length 300
set scan_first_stage {*.meta*}          ;# first flop of ufd_sync and ufd_reset_sync
set scan_order_by_gate 1                  ;# the strip's link stages interleave, so location alone mixes their trees

# FLOORPLAN
set partition_master ufd_engine
set partition_columns 4
set partition_channel 12.0
set strip_height 44.0                     ;# sized by the link buses' horizontal tracks and the clock's detours, not
                                          ;# by cell area; the die area limit leaves no more (doc/floorplan_notes.rst)
set core_margin 2.16
set min_row_width 6.0
set partition_pdn_halo 1.08               ;# rows and straps stop short of the partitions' south and north edges
set partition_origin_grid 13.68           ;# um; the least common multiple of the partition's 0.144 um track pitch and
                                          ;# the global router's 0.57 um gcells counted from the die's origin
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set strap_pitch 5.4
set m7_target_pitch 10.8                  ;# rounded so that a whole number of pairs fits each column pitch
set m8_pitch 5.4                          ;# the partitions' M6 pitch
set m9_pitch 5.4

# PLACEMENT
set place_flavours {LVT RVT SLVT}          ;# SLVT only where repair needs it
set slvt_limit 0.35
set place_density 0.60
# The top leaves the HB delay cells free, because its scan and port paths need tens of ps of hold each and a chain
# of BUFx2 for each would crowd the strip.
set repair_dont_use {*x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* HAxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7*
  NOR*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN* DFFL* SDFL* DHL* DLL*}
set setup_margin 0
