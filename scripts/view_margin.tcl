# Hold slack of every top register fed by a tile output, in one corner, timed either flat (the tile's
# routed netlist and SPEF in each instance) or with the tile's timing view. Driven by view_margin.py.
proc emit {args} { puts [join [concat VIEW $args] \t] }

if {[catch {

set mode $::env(VIEW_MODE)
emit mode $mode

# The kit's libraries come first: the first library sets the session's units (ps, fF).
suppress_msg 1212
foreach file $::env(VIEW_LIBERTY) { read_liberty $file }
foreach file $::env(VIEW_MACRO_LIBERTY) { read_liberty $file }
if {$mode eq "flat"} {
  read_verilog $::env(VIEW_TILE_NETLIST)
} elseif {$mode eq "views"} {
  read_liberty $::env(VIEW_TILE_LIB)
} else {
  error "mode $mode is neither flat nor views"
}
read_verilog $::env(VIEW_TOP_NETLIST)
link_design bamberg_mxu

set tiles [lmap instance [get_cells *] {
  if {[get_property $instance ref_name] ne "mxu_tile"} continue
  get_full_name $instance
}]
emit tiles [llength $tiles]
if {$mode eq "views"} {
  foreach name $tiles {
    if {[get_property [get_cells $name] liberty_cell] eq ""} { error "$name is not bound to the view" }
  }
}

read_spef $::env(VIEW_TOP_SPEF)
if {$mode eq "flat"} {
  foreach name $tiles { read_spef -path $name $::env(VIEW_TILE_SPEF) }
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set outputs {}
foreach name $tiles {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
  }
}
emit outputs [llength $outputs]

# One path for each endpoint, the worst through any tile output.
set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  emit endpoint [get_full_name [get_property $path endpoint]] [format %.2f [sta::time_sta_ui [$path slack]]]
}
emit paths [llength $paths]

} message]} {
  puts "Error: $message"
  exit 1
}
emit end
exit 0
