# REPAIR AFTER THE TREE
set hold_margin 10                        ;# flat timing reads a block's hold a few ps worse than alone
set hold_buffer_limit 25                   ;# per cent of instances; the link stages face the partitions across short wires
# Repeaters at most 100 um apart and 20% margin on slew and load, derived in doc/floorplan_notes.rst from the
# partitions' 80 ps input limit (a 184 um wire into u_engine7/syn_data[121] slewed 120 ps in runs/top-route-5.rst).
set repair_design_args {-max_wire_length 100 -slew_margin 20 -cap_margin 20}

# GLOBAL ROUTE REPAIR
set route_setup_margin 0

# DETAILED ROUTE
# About 100 markers on M5 and V4 stayed from the 8th pass on, and the stubborn-tiles passes that followed grew past
# 44 GB, so the router stops after its tenth pass and leaves what remains to the reports.
set route_iterations 10

# GLOBAL ROUTE
set route_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20 M8 1.00}

# FILL
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# GLOBAL ROUTE LAYERS
# The global router closes the last free layer over a macro when the layer above it lies outside the routing range,
# which shut M7 over the partitions (their obstructions reach M6) and sent the north row's clock wires round the
# south row. It therefore routes up to M8 with no capacity there, so M7 stays open and no guide reaches M8; detailed
# routing keeps to M2 to M7. M8 gets the extraction rules' resistance so that the parasitics model has it.
if {[info commands set_kit_parasitics_model] eq ""} {
  rename set_parasitics_model set_kit_parasitics_model
  proc set_parasitics_model {} {
    set_kit_parasitics_model
    set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.489E-01
    set_routing_layers -signal [lindex $::signal_layers 0]-M8 -clock [join $::clock_layers -]
  }
}
