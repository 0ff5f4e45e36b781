source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $root/flow/lib/clock.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNER)
load_design $build/6_final.odb [list $corner]

# The top adds its own drivers, and a driving cell here would be counted into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

file mkdir $build/abstract
set liberty $build/abstract/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $liberty

# INPUT SLEW LIMIT
# The arcs are timed with ideal input edges and are scalar, so a slow edge at an input is invisible to timing with
# the views. Every input therefore carries a slew limit (ps), which the top's repair and sign-off keep to.
set input_slew_limit 80.0
set handle [open $liberty]
set text [read $handle]
close $handle
set limited [regsub -all {\n([ ]+)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $input_slew_limit;" text]
if {$limited == 0} {
  error "abstract: no input pin found in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
puts "abstract: slew limit of $input_slew_limit ps on $limited input pins and buses"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  report_clock_arrivals $build/abstract/${level}_arrivals_ss.rpt
}
