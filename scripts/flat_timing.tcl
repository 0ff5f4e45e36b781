set start [clock seconds]
if {[catch {source $::env(FLOW_ROOT)/scripts/flat_design.tcl} message]} {
  puts "flat_timing: FAILED to load: $message"
  exit 2
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set excerpt $out_dir/timing_${mode}_$corner.rpt
set paths_per_class 3

# CLASSES
# A path is classed by where it starts and ends: a top port, the top's own cells, or one of the partitions.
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

# {{side class} {{slack id text} ...}}, the worst few of each class. The worst is rendered at once, because the next
# query frees the path ends of this one.
set found {}
set endpoints {}
set violations {}
set options {-format full -digits 1}
sta::parse_report_path_options report_checks options full 0
proc collect {side ends} {
  foreach end $ends {
    set path [$end path]
    set key [list $side [class_of $end]]
    set slack [sta::time_sta_ui [$end slack]]
    set id [list [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    dict incr ::endpoints $key
    if {$slack < 0} { dict incr ::violations $key }
    set kept [expr {[dict exists $::found $key] ? [dict get $::found $key] : {}}]
    if {[lsearch -exact -index 1 $kept $id] >= 0} continue
    if {[llength $kept] >= $::paths_per_class && $slack >= [lindex $kept end 0]} continue
    if {![llength $kept] || $slack < [lindex $kept 0 0]} {
      sta::redirect_string_begin
      sta::report_path_ends [list $end]
      set text [sta::redirect_string_end]
    } else {
      set text ""
    }
    lappend kept [list $slack $id $text]
    dict set ::found $key [lrange [lsort -real -index 0 $kept] 0 [expr {$::paths_per_class - 1}]]
  }
}

# Each endpoint's worst path, from the arrivals already found. A query with -from or -through searches the whole
# design again, about a minute each at this size, and three paths an endpoint took over 20 GB.
set summary {}
foreach side {max min} {
  collect $side [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  dict set summary $side [list [worst_slack -$side] [total_negative_slack -$side]]
  puts "flat_timing: $side paths after [expr {[clock seconds] - $start}] s"
}
set seconds [expr {[clock seconds] - $start}]

# EXCERPT
set out [open $excerpt w]
puts $out "Flat timing of $top, mode $mode, corner $corner"
puts $out "Netlists [file tail $top_netlist] and [file tail $partition_netlist], parasitics [file tail $top_spef] and [file tail $partition_spef]"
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
    if {[dict exists $found $key]} {
      lappend row [format %.1f [lindex [dict get $found $key] 0 0]] [dict get $endpoints $key] \
        [expr {[dict exists $violations $key] ? [dict get $violations $key] : 0}]
    } else {
      lappend row none 0 0
    }
  }
  puts $out [format "%-18s %10s %10s %8s %10s %10s %8s" $class {*}$row]
}
puts $out "\nEach endpoint counts in the class of its worst path. The worst path of each class follows in full, the next\nones by their end points."
foreach side {max min} label {setup hold} {
  foreach class $classes {
    set key [list $side $class]
    if {![dict exists $found $key]} continue
    set kept [dict get $found $key]
    puts $out "\n==== $label, $class\n"
    puts $out [string trimright [lindex $kept 0 2]]
    foreach entry [lrange $kept 1 end] {
      lassign $entry slack id
      puts $out [format "\nalso %8.1f ps  %s" $slack [join $id " to "]]
    }
  }
}
close $out

# VERDICT
set negative 0
foreach side {max min} label {setup hold} {
  lassign [dict get $summary $side] wns tns
  puts [format "%-4s %-6s WNS %.1f ps, TNS %.1f ps" [expr {$wns < 0 ? "FAIL" : "PASS"}] $label $wns $tns]
  if {$wns < 0} { incr negative }
}
puts "flat_timing $mode $corner: [expr {2 - $negative}] passed, $negative failed, $seconds s, excerpt in $excerpt"
exit [expr {$negative ? 1 : 0}]
