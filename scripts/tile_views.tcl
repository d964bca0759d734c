proc emit {args} { puts [join [concat TILE $args] \t] }

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  format %.3f $value
}

if {[catch {

set mode $::env(TILE_MODE)
emit mode $mode

# LIBRARIES
# The kit's libraries come first: the first library sets the session's units (ps, fF).
suppress_msg 1212
foreach file $::env(TILE_LIBERTY) { read_liberty $file }

# NETLIST
if {$mode eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
  link_design mxu_tile
} elseif {$mode eq "view"} {
  read_liberty $::env(TILE_VIEW)
  read_verilog $::env(TILE_WRAPPER)
  link_design $::env(TILE_WRAPPER_NAME)
} else {
  error "mode $mode is neither flat nor view"
}

# A cell without a library is linked as an empty box, which would silently cut its paths. Only physical
# cells may be left so.
set unbound {}
set views 0
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {$cell eq "mxu_tile"} { incr views }
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne ""} continue
  if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    dict incr unbound $cell
  }
}
if {[dict size $unbound]} { error "cells without a library: $unbound" }
if {$mode eq "view" && $views != 1} { error "the wrapper holds $views instances of the view, expected 1" }
if {$mode eq "flat" && $views != 0} { error "the flat netlist instantiates mxu_tile" }

# PARASITICS
# A driver without parasitics is harmless only when nothing loads it (unused inputs, the tree's dummy
# loads).
if {$mode eq "flat"} {
  read_spef $::env(TILE_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set floating 0
  set loaded {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    if {$line eq "" || [string match "  *" $line]} continue
    set name [string trim $line]
    if {$section eq "partial"} { lappend partial $name; continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "unannotated driver $name not found" }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [lindex [get_nets -quiet $name] 0] }
    if {$net in {NULL ""} || ![llength [sta::net_load_pins $net]]} { incr floating } else { lappend loaded $name }
  }
  emit annotation $floating [llength $loaded] [llength $partial] [join [lrange [concat $loaded $partial] 0 9] " "]
}

# CONSTRAINTS
# With the tree not marked as built, the SDC's port budgets count from the ideal clock edge, so that
# both modes measure from the same reference. TILE_VIEWS leaves the clock port without a driving cell:
# the clock arrives at the clk pin with the slew given, 0 as when the views were written.
set ::env(TILE_VIEWS) 1
set ::clock_tree_built 0
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $::env(TILE_CLOCK_SLEW) [get_ports [get_full_name $source]]
  }
}
emit slew [figure $::env(TILE_CLOCK_SLEW)]

# The view is derated as its consumer derates it, on its library cell, which takes precedence over the
# SDC's derates on every cell.
if {$mode eq "view"} {
  set cell [get_lib_cells */mxu_tile]
  set_timing_derate -early -cell_delay $::env(TILE_EARLY_DERATE) $cell
  set_timing_derate -late -cell_delay $::env(TILE_LATE_DERATE) $cell
}

# PORTS
# Arrival properties read before a search crash sta, so the worst slacks are found first.
foreach side {min max} { emit worst $side [figure [sta::time_sta_ui [sta::worst_slack_cmd $side]]] }

# Outputs: arrival at the port. Inputs: arrival at the port and the port's slack, from which the
# required time follows. Ports held by case analysis are named and skipped.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set direction [get_property $port direction]
  set value [sta::pin_case_logic_value $pin]
  if {$value in {0 1}} {
    emit constant $name $value
    continue
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      set arrival [figure [get_property $pin arrival_${side}_$edge]]
      if {$direction eq "output"} {
        emit port $name output $side $edge $arrival
      } elseif {$direction eq "input"} {
        emit port $name input $side $edge $arrival [figure [get_property $pin slack_${side}_$edge]]
      }
    }
  }
}

} message]} {
  puts "Error: $message"
  exit 1
}
emit end
exit 0
