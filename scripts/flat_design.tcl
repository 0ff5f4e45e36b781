# OpenROAD's name for the thread setting, used by flow.tcl
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set_thread_count 4

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set partitions {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}
set physical_masters {TAPCELL* FILLER* DECAP*}
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set load_start [clock seconds]

set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef] {
  if {![file readable $file]} { error "no $file" }
}

# NETLISTS
suppress_msg 1212
foreach lib [kit_liberty $corner [flavours]] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design $top]} { error "link_design $top failed" }

# Every partition must be the linked module, and every leaf cell other than taps and fill must have a timing view.
foreach name $partitions {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  if {[[$inst cell] name] ne $partition_master || [$inst is_leaf]} { error "$name is not a linked $partition_master" }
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
foreach name $partitions {
  read_spef -path $name $partition_spef
}

# A driver without parasitics is allowed only where its net has no load, such as an unused SRAM read bit.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> unannotated partial]} {
  error "unexpected parasitic annotation report: [string range $annotation 0 200]"
}
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially*" $line]} break
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [sta::get_port_pin [get_ports $name]] }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr loads }
  }
  $edges finish
  if {$loads} { lappend loaded $name } else { incr dangling }
}
if {$unannotated != [llength $loaded] + $dangling} {
  error "unannotated drivers: $unannotated reported, [expr {[llength $loaded] + $dangling}] read"
}
if {[llength $loaded] > $unannotated_limit || $partial} {
  error "[llength $loaded] loaded nets without parasitics (at most $unannotated_limit) [lrange $loaded 0 2],\
    $partial drivers with some loads unannotated"
}
set annotation_note "$leaf_count leaf cells, [llength $loaded] loaded and $dangling unloaded drivers without parasitics"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, so the SDC is read once the parasitics are in. The top is signed
# off with the partitions as hardened blocks, whose registers the mean leaves out. Here they are leaf cells, so the
# mean is taken over the top's own registers as well, or every port would count from a later reference.
proc top_registers_only {command code result operation} {
  if {![string match */sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::every_latency] ne ""} return
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {[lsearch -glob $::partitions [lindex [split [sta::get_full_name $pin] /] 0]] < 0} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only
set ::clock_tree_built 1
read_constraints $root/constraints/$top.$mode.sdc
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::every_latency] eq ""} {
  error "the SDC sourced no port budget procedures, so the top-only mean was not applied"
}
set_propagated_clock [all_clocks]
set load_seconds [expr {[clock seconds] - $load_start}]
puts "flat: $top $mode $corner, $annotation_note, loaded in $load_seconds s"
