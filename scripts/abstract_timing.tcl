# OpenROAD's name for the thread setting, used by flow.tcl
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set_thread_count 4

set start [clock seconds]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set partitions {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}
set physical_masters {TAPCELL* FILLER* DECAP*}

set top_netlist $::env(ABSTRACT_TOP_NETLIST)
set top_spef $::env(ABSTRACT_TOP_SPEF)
set view $::env(ABSTRACT_VIEW)
foreach file [list $top_netlist $top_spef $view] {
  if {![file readable $file]} { error "no $file" }
}

# NETLIST
suppress_msg 1212
foreach lib [kit_liberty $corner [flavours]] {
  read_liberty $lib
}
read_liberty $view
set view_library ${partition_master}_[string tolower $corner]
if {[sta::find_liberty $view_library] eq "NULL"} { error "$view holds no library $view_library" }
read_verilog $top_netlist
if {![link_design $top]} { error "link_design $top failed" }

# Every partition must be the view's cell, and every other leaf cell but taps and fill must have a timing view.
foreach name $partitions {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set cell [[$inst cell] liberty_cell]
  if {$cell eq "NULL" || [$cell name] ne $partition_master || [get_name [$cell liberty_library]] ne $view_library} {
    error "$name is not linked to $view_library/$partition_master"
  }
}
set unlinked {}
set leaf_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaf_count
  if {[[$inst cell] liberty_cell] ne "NULL"} continue
  set master [[$inst cell] name]
  set physical 0
  foreach pattern $physical_masters {
    if {[string match $pattern $master]} { set physical 1 }
  }
  if {!$physical} { lappend unlinked "[$inst path_name] ($master)" }
}
$iterator finish
if {[llength $unlinked]} { error "[llength $unlinked] cells without a timing view: [lrange $unlinked 0 4]" }

# PARASITICS
read_spef $top_spef

# A driver without parasitics is allowed only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> unannotated partial]} {
  error "unexpected parasitic annotation report: [string range $annotation 0 200]"
}
set loaded {}
foreach line [split $annotation \n] {
  if {[string match "Found * partially*" $line]} break
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [sta::get_port_pin [get_ports $name]] }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded $name
      break
    }
  }
  $edges finish
}
if {[llength $loaded] || $partial} {
  error "[llength $loaded] loaded nets without parasitics [lrange $loaded 0 2], $partial drivers with some loads unannotated"
}
set annotation_note "$leaf_count leaf cells, [expr {$unannotated - [llength $loaded]}] unloaded drivers without parasitics"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, so the SDC is read once the parasitics are in.
set ::clock_tree_built 1
read_constraints $root/constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]
puts "abstract: $top $mode $corner, $annotation_note, loaded in [expr {[clock seconds] - $start}] s"

# CLASSES
# The classes of scripts/flat_timing.tcl. A partition pin stands for the registers behind it, so a path ending at
# an engine input is "top to engine" and one starting at an engine output is "engine to top".
proc place_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} { return $partition }
  }
  return top
}

proc class_of {end} {
  set from [place_of [[[$end path] start_path] pin]]
  set to [place_of [[$end path] pin]]
  if {$from eq "port" || $to eq "port"} { return "port paths" }
  if {$from eq "top" && $to eq "top"} { return "inside the top" }
  if {$from eq "top"} { return "top to engine" }
  if {$to eq "top"} { return "engine to top" }
  if {$from eq $to} { return "inside an engine" }
  return "between engines"
}
set classes {"inside an engine" "top to engine" "engine to top" "between engines" "inside the top" "port paths"}

# WORST PATHS
# {side class} holds {slack text} of the worst path. It is rendered at once, because the next query frees its path end.
set worst {}
set endpoints {}
set violations {}
set summary {}
set options {-format full -digits 1}
sta::parse_report_path_options report_checks options full 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set key [list $side [class_of $end]]
    set slack [sta::time_sta_ui [$end slack]]
    dict incr endpoints $key
    if {$slack < 0} { dict incr violations $key }
    if {[dict exists $worst $key] && $slack >= [lindex [dict get $worst $key] 0]} continue
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    dict set worst $key [list $slack [sta::redirect_string_end]]
  }
  dict set summary $side [list [worst_slack -$side] [total_negative_slack -$side]]
}

# TABLE
set out_dir $::env(ABSTRACT_OUT)
file mkdir $out_dir
set table $out_dir/timing_${mode}_$corner.rpt
set out [open $table w]
puts $out "Abstract timing of $top, mode $mode, corner $corner"
puts $out "Netlist [file tail $top_netlist], parasitics [file tail $top_spef], partitions as $view_library ([file tail $view])"
puts $out "$annotation_note"
puts $out ""
puts $out [format "%-18s %12s %14s" check "WNS (ps)" "TNS (ps)"]
foreach side {max min} label {setup hold} {
  lassign [dict get $summary $side] wns tns
  puts $out [format "%-18s %12.1f %14.1f" $label $wns $tns]
}
puts $out ""
puts $out [format "%-18s %10s %10s %8s %10s %10s %8s" class "setup (ps)" endpoints failing "hold (ps)" endpoints failing]
foreach class $classes {
  set row {}
  foreach side {max min} {
    set key [list $side $class]
    if {[dict exists $worst $key]} {
      lappend row [format %.1f [lindex [dict get $worst $key] 0]] [dict get $endpoints $key] \
        [expr {[dict exists $violations $key] ? [dict get $violations $key] : 0}]
    } else {
      lappend row none 0 0
    }
  }
  puts $out [format "%-18s %10s %10s %8s %10s %10s %8s" $class {*}$row]
}
puts $out "\nEach endpoint counts in the class of its worst path. The worst path of each class follows."
foreach side {max min} label {setup hold} {
  foreach class $classes {
    set key [list $side $class]
    if {![dict exists $worst $key]} continue
    puts $out "\n==== $label, $class\n"
    puts $out [string trimright [lindex [dict get $worst $key] 1]]
  }
}
close $out

lassign [dict get $summary max] setup_wns
lassign [dict get $summary min] hold_wns
puts [format "abstract_timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d s, table in %s" $mode $corner \
  $setup_wns $hold_wns [expr {[clock seconds] - $start}] $table]
