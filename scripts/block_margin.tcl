# Port paths of bamberg_mxu in a context of registers, timed in one corner with the block's view or flat,
# or what the context takes from the block's SDC. Driven by block_margin.py.
proc emit {args} { puts [join [concat BLOCK $args] \t] }

# SDC READER
# The block's SDC names the block's own ports and inner pins, which the context's top does not have. It is
# evaluated in an interpreter of its own, where each command records what the context needs. A command
# that the reader does not know stops it, so that a new kind of constraint is not dropped unseen.
namespace eval ::reader {
  variable ports {}
  variable directions {}
  variable buses {}
  variable clocks {}
  variable uncertainty {}
  variable derates {}
  variable cases {}
  variable drivers {}
  variable loads {}
  variable delays {}
  variable skipped {}
  variable sourced {}

  proc tokens {kind values} { lmap value $values { string cat $kind: $value } }

  proc names {kind objects} {
    set found {}
    foreach object [concat {*}$objects] {
      if {![string match $kind:* $object]} { error "expected $kind, found $object" }
      lappend found [string range $object [string length $kind:] end]
    }
    return $found
  }

  # Options, flags and the rest
  proc options {arguments with_value flags} {
    set found {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $with_value} {
        dict set found $word [lindex $arguments [incr index]]
      } elseif {$word in $flags} {
        dict set found $word 1
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        error "option $word is not one the context reader takes"
      } else {
        lappend rest $word
      }
    }
    return [list $found $rest]
  }

  # Brackets in a port pattern are bus indices, not character classes.
  proc get_ports {args} {
    variable ports
    variable buses
    lassign [options $args {} {-quiet}] found patterns
    set matched {}
    foreach pattern [concat {*}$patterns] {
      set literal [string map {[ \\[ ] \\]} $pattern]
      set bits [lsearch -all -inline -glob $ports $literal]
      foreach bus [lsearch -all -inline -glob [dict keys $buses] $literal] {
        lappend bits {*}[dict get $buses $bus]
      }
      if {![llength $bits] && ![dict exists $found -quiet]} { error "no port matches $pattern" }
      lappend matched {*}$bits
    }
    tokens port [lsort -unique $matched]
  }

  # Object queries
  proc all_inputs {args} {
    variable ports
    variable directions
    variable clocks
    lassign [options $args {} {-no_clocks}] found rest
    set sources [lmap name [dict keys $clocks] { dict get $clocks $name port }]
    set inputs {}
    foreach port $ports {
      if {[dict get $directions $port] ne "input"} continue
      if {[dict exists $found -no_clocks] && $port in $sources} continue
      lappend inputs $port
    }
    tokens port $inputs
  }

  proc all_outputs {} {
    variable ports
    variable directions
    tokens port [lmap port $ports { expr {[dict get $directions $port] eq "output" ? $port : [continue]} }]
  }

  proc get_clocks {args} {
    variable clocks
    lassign [options $args {} {-quiet}] found patterns
    set matched {}
    foreach pattern [concat {*}$patterns] {
      set names [lsearch -all -inline -glob [dict keys $clocks] $pattern]
      if {![llength $names]} { error "no clock matches $pattern" }
      lappend matched {*}$names
    }
    tokens clock $matched
  }

  proc all_clocks {} {
    variable clocks
    tokens clock [dict keys $clocks]
  }

  proc inner {kind args} {
    lassign [options $args {} {-quiet -hierarchical}] found patterns
    tokens $kind [concat {*}$patterns]
  }

  # Procedures of the signoff SDC
  proc source {file} {
    variable sourced
    lappend sourced $file
  }

  proc at_mean_arrival {clock} { list -clock $clock }

  proc set_propagated_clock {objects} {}

  # Clocks
  proc create_clock {args} {
    variable clocks
    lassign [options $args {-name -period -comment} {-add}] found objects
    set sources [names port $objects]
    if {[llength $sources] != 1} { error "create_clock on [llength $sources] ports, the context takes one" }
    set name [expr {[dict exists $found -name] ? [dict get $found -name] : [lindex $sources 0]}]
    dict set clocks $name [dict create period [dict get $found -period] port [lindex $sources 0]]
  }

  proc set_clock_uncertainty {args} {
    variable uncertainty
    lassign [options $args {} {-setup -hold}] found rest
    lassign $rest value objects
    foreach side {setup hold} {
      if {[dict exists $found -$side] || ![dict size $found]} {
        lappend uncertainty [list $side $value [names clock $objects]]
      }
    }
  }

  # Derates and case analysis
  proc set_timing_derate {args} {
    variable derates
    lassign [options $args {} {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay}] found rest
    lassign $rest value objects
    lappend derates [list [dict keys $found] $value [names lib_cells $objects]]
  }

  proc set_case_analysis {value objects} {
    variable cases
    foreach port [names port $objects] { dict set cases $port $value }
  }

  # Drivers, loads and port delays
  proc set_driving_cell {args} {
    variable drivers
    lassign [options $args {-lib_cell -pin} {-no_design_rule -dont_scale}] found objects
    foreach port [names port $objects] {
      dict set drivers $port [list [dict get $found -lib_cell] [dict get $found -pin]]
    }
  }

  proc set_load {args} {
    variable loads
    lassign [options $args {} {-pin_load}] found rest
    lassign $rest value objects
    foreach port [names port $objects] { dict set loads $port $value }
  }

  proc port_delay {args} {
    variable delays
    lassign [options $args {-clock -reference_pin} {-max -min -rise -fall -add_delay}] found rest
    lassign $rest value objects
    if {![dict exists $found -clock]} { error "port delay without a clock" }
    foreach port [names port $objects] {
      set clock [dict get $found -clock]
      if {![dict exists $delays $port] || $clock ni [dict get $delays $port]} { dict lappend delays $port $clock }
    }
  }

  # The block's exceptions bound paths between its inner pins and stay out of the context. One on a port
  # would change the paths measured, so it stops the reader.
  proc skip {command args} {
    variable skipped
    foreach object [concat {*}$args] {
      if {[string match port:* $object]} { error "$command on port [string range $object 5 end]" }
    }
    dict incr skipped $command
  }

  # Evaluation
  proc evaluate {sdc port_list} {
    variable ports
    variable directions
    variable buses
    foreach {name direction} $port_list {
      lappend ports $name
      dict set directions $name $direction
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict lappend buses $bus $name }
    }
    set interpreter [interp create]
    $interpreter eval { proc unknown {command args} { error "$command is not a command the context reader takes" } }
    foreach command {get_ports all_inputs all_outputs get_clocks all_clocks source at_mean_arrival create_clock
                     set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
                     set_load} {
      interp alias $interpreter $command {} ::reader::$command
    }
    foreach {command kind} {get_cells cells get_pins pins get_nets nets get_lib_cells lib_cells} {
      interp alias $interpreter $command {} ::reader::inner $kind
    }
    foreach command {set_input_delay set_output_delay} {
      interp alias $interpreter $command {} ::reader::port_delay
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                     set_max_transition set_max_fanout set_max_capacitance} {
      interp alias $interpreter $command {} ::reader::skip $command
    }
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    $interpreter eval $text
    interp delete $interpreter
  }
}

# Pins of the context's cells
proc cell_pins {name role {output ""}} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] != 1} { error "[llength $cells] library cells named $name" }
  set inputs {}
  set outputs {}
  set clock {}
  foreach pin [get_lib_pins */$name/*] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_register_clock]} {
      lappend clock [get_name $pin]
    } elseif {$direction eq "input"} {
      lappend inputs [get_name $pin]
    } elseif {$direction eq "output"} {
      lappend outputs [get_name $pin]
    }
  }
  if {$role eq "register"} {
    if {[llength $clock] != 1 || [llength $inputs] != 1 || [llength $outputs] != 1} {
      error "$name is not a register with one clock, one data input and one output"
    }
    return [list [lindex $clock 0] [lindex $inputs 0] [lindex $outputs 0]]
  }
  if {[llength $clock] || [llength $inputs] != 1 || $output ni $outputs} {
    error "$name is not a driver with one input and the output $output"
  }
  return [list [lindex $inputs 0] $output]
}

proc context_mode {} {
  # Kit libraries
  suppress_msg 1212
  foreach file $::env(BLOCK_LIBERTY) { read_liberty $file }

  # Block's SDC
  set handle [open $::env(BLOCK_PORT_LIST)]
  set port_list [read $handle]
  close $handle
  ::reader::evaluate $::env(BLOCK_SDC) $port_list

  foreach file $::reader::sourced { emit sourced $file }
  dict for {name clock} $::reader::clocks { emit clock $name [dict get $clock period] [dict get $clock port] }
  foreach entry $::reader::uncertainty { emit uncertainty {*}[lrange $entry 0 1] [join [lindex $entry 2] " "] }
  foreach entry $::reader::derates {
    lassign $entry flags value patterns
    emit derate [join $flags " "] $value [join $patterns " "]
  }
  dict for {port value} $::reader::cases { emit case $port $value }
  dict for {port load} $::reader::loads { emit load $port $load }
  dict for {port clocks} $::reader::delays { emit delay $port [join $clocks " "] }
  dict for {command count} $::reader::skipped { emit skipped $command $count }

  # Drivers and register
  set cells {}
  dict for {port driver} $::reader::drivers {
    emit driver $port {*}$driver
    dict set cells [lindex $driver 0] [lindex $driver 1]
  }
  dict for {name output} $cells { emit cell driver $name {*}[cell_pins $name driver $output] }
  emit cell register $::env(BLOCK_REGISTER) {*}[cell_pins $::env(BLOCK_REGISTER) register]
}

# TIMING
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return none }
  set path [lindex $paths 0]
  return [list [format %.2f [sta::time_sta_ui [$path slack]]] [$path check_role] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc timing_mode {mode} {
  set block $::env(BLOCK_INSTANCE)

  # LIBRARIES
  # The kit's libraries come first: the first library sets the session's units (ps, fF).
  suppress_msg 1212
  foreach file $::env(BLOCK_LIBERTY) { read_liberty $file }
  foreach file $::env(BLOCK_MACRO_LIBERTY) { read_liberty $file }

  # NETLISTS
  if {$mode eq "flat"} {
    read_verilog $::env(BLOCK_TILE_NETLIST)
    read_verilog $::env(BLOCK_TOP_NETLIST)
  } elseif {$::env(BLOCK_VIEW_LATE) eq $::env(BLOCK_VIEW_EARLY)} {
    read_liberty $::env(BLOCK_VIEW_LATE)
  } else {
    read_liberty -max $::env(BLOCK_VIEW_LATE)
    read_liberty -min $::env(BLOCK_VIEW_EARLY)
  }
  read_verilog $::env(BLOCK_CONTEXT)
  link_design $::env(BLOCK_CONTEXT_NAME)

  # A cell without a library is linked as an empty box, which would silently cut its paths. Only physical
  # cells may be left so.
  set unbound {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne ""} continue
    set cell [get_property $instance ref_name]
    if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
      dict incr unbound $cell
    }
  }
  if {[dict size $unbound]} { error "cells without a library: $unbound" }
  set hierarchical [get_property [get_cells $block] is_hierarchical]
  if {$mode eq "flat" && !$hierarchical} { error "$block is not linked to the block's netlist" }
  if {$mode eq "view" && $hierarchical} { error "$block is linked to a netlist, not to the view" }

  # Tile instances
  set tiles [lmap instance [get_cells -quiet $block/*] {
    if {[get_property $instance ref_name] ne "mxu_tile"} continue
    get_full_name $instance
  }]
  emit tiles [llength $tiles]

  # PORTS
  set table {}
  set handle [open $::env(BLOCK_PORT_TABLE)]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] port direction clock instance
    if {[llength [get_pins -quiet $block/$port]] != 1} { error "$block has no pin $port" }
    lappend table $port $direction $instance
  }
  close $handle

  # PARASITICS
  # The context's own network comes first, so that the block's port nets join it.
  read_spef $::env(BLOCK_CONTEXT_SPEF)
  if {$mode eq "flat"} {
    read_spef -path $block $::env(BLOCK_TOP_SPEF)
    foreach tile $tiles { read_spef -path $tile $::env(BLOCK_TILE_SPEF) }
  }

  # A driver without parasitics is harmless only when nothing loads it (unused outputs, the tree's dummy
  # loads).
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

  # CONSTRAINTS
  read_sdc $::env(BLOCK_CONTEXT_SDC)

  # PATHS
  # Worst from each input's launch register, worst into each output's capture register
  foreach {port direction instance} $table {
    if {$direction eq "input"} {
      set where [list -from [get_pins $instance/$::env(BLOCK_REGISTER_CLOCK)]]
    } else {
      set where [list -to [get_pins $instance/$::env(BLOCK_REGISTER_DATA)]]
    }
    foreach side $::env(BLOCK_SIDES) { emit path $port $side {*}[worst_path $side {*}$where] }
  }
}

if {[catch {
  set mode $::env(BLOCK_MODE)
  emit mode $mode
  if {$mode eq "context"} {
    context_mode
  } elseif {$mode in {flat view}} {
    timing_mode $mode
  } else {
    error "mode $mode is neither context, flat nor view"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
emit end
exit 0
