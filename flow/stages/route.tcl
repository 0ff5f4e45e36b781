source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/$level/route.tcl

load_design $build/5_groute.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/5_route_antenna.rpt
write_db $build/5_route.odb
