yosys -import

# Functional models of every standard cell of the three flavours, read from the SS corner. Cells without a
# function (the clock gates) are left out.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "cell models: expected one $group $flavour library, found [llength $found]"
    }
    read_liberty -ignore_miss_func [lindex $found 0]
  }
}

opt_clean
write_verilog -noattr $::env(CELL_MODELS)
