proc emit {args} { puts [join [concat FLAT $args] \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return none }
  set end [lindex $ends 0]
  return [list [ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

if {[catch {

set corner $::env(FLAT_CORNER)
set sides $::env(FLAT_SIDES)
set instances $::env(FLAT_INSTANCES)
emit corner $corner

# LIBRARIES
# The kit's libraries are read first because the first library sets the session's units (ps, fF),
# which the SDC is written in. The fakeram library is in ns and pF.
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) { read_liberty $file }
set kit [lmap library [get_libs *] { get_name $library }]
foreach file $::env(FLAT_MACRO_LIBERTY) { read_liberty $file }
set macro_cells {}
foreach library [get_libs *] {
  if {[get_name $library] in $kit} continue
  foreach cell [get_lib_cells [get_name $library]/*] { lappend macro_cells [get_name $cell] }
}

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bamberg_mxu

# A cell without a library is linked as an empty box, which would silently cut its paths. Only
# physical cells may be left so.
set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne ""} continue
  set cell [get_property $instance ref_name]
  if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    dict incr unbound $cell
  }
}
if {[dict size $unbound]} { error "cells without a library: $unbound" }

set tiles [lsort [lmap instance [get_cells *] {
  if {[get_property $instance ref_name] ne "mxu_tile"} continue
  get_full_name $instance
}]]
if {$tiles ne [lsort $instances]} { error "mxu_tile instances are {$tiles}, expected {$instances}" }
emit tiles [llength $tiles]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances { read_spef -path $instance $::env(FLAT_TILE_SPEF) }

# A driver without parasitics is harmless only when nothing loads it (unused input ports, the tree's
# dummy loads).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set floating 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "unannotated driver $name not found" }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} { set net [lindex [get_nets -quiet $name] 0] }
  if {$net in {NULL ""} || ![llength [sta::net_load_pins $net]]} { incr floating } else { lappend loaded $name }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial
emit annotation $floating [llength $loaded] $partial [join [lrange $loaded 0 9] " "]

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which the sourced procedure measures on the
# propagated tree only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# TILE BOUNDARY PATHS
foreach instance $instances {
  set operand [get_pins [lmap port {op_valid op_first op_last op_x[*] op_y[*]} { string cat $instance / $port }]]
  set drain [get_pins $instance/drain_data\[*\]]
  foreach side $sides {
    emit path $instance operand $side {*}[worst_path $side -through $operand]
    emit path $instance drain $side {*}[worst_path $side -through $drain]
  }
}

# WHOLE DESIGN
foreach side $sides { emit worst $side {*}[worst_path $side] }

# CLOCK ARRIVAL
# Each register's arrival is the midpoint of the early and late arrival of the rising edge of its
# clock at its clock pin, measured from the clock's port. SRAM clock pins are left out.
set clocked {}
foreach clock $::env(FLAT_CLOCKS) {
  if {![llength [get_clocks -quiet $clock]]} { error "clock $clock is not defined by the SDC" }
  set arrivals {top {} tile {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_cells} continue
    set name [get_full_name $pin]

    # The arrival properties merge every clock that reaches a pin, so a register on both clocks
    # would mix the two trees. Such a register stops the run.
    if {[dict exists $clocked $name]} { error "$name is clocked by both [dict get $clocked $name] and $clock" }
    dict set clocked $name $clock

    set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
    set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
    set scope [expr {[lindex [split $name /] 0] in $instances ? "tile" : "top"}]
    dict lappend arrivals $scope [expr {($early + $late) / 2}]
  }
  dict set arrivals all [concat [dict get $arrivals top] [dict get $arrivals tile]]
  dict for {scope values} $arrivals {
    if {![llength $values]} { emit clock $clock $scope 0; continue }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    emit clock $clock $scope [llength $values] [ns $mean] [ns $low] [ns $high] [ns [expr {$high - $low}]]
  }
}

} message]} {
  puts "Error: $message"
  exit 1
}

emit end
exit 0
