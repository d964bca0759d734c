source $::env(SHARED_SCRIPTS)/tile_util.tcl
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CLOCK DOMAINS AND GATES
# Each scan flop is assigned to the clock whose port reaches its clock pin through buffers,
# inverters and clock gates, and to the clock gate nearest to it (or none). The tree is not built
# yet, so the walk is short.
set domain {}
set gate_group {}
foreach clock {clk ring_clk} {
  set nets [list [list [[$block findBTerm $clock] getNet] $clock]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set domain [$inst getName] $clock
        dict set gate_group [$inst getName] $group
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $group]
          }
        }
      }
    }
  }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain [$inst getName]]} {
    utl::error FLW 340 "Scan flop [$inst getName] is reached by neither clk nor ring_clk."
  }
  set flop [list $inst {*}[centre [$inst getBBox]] [dict get $gate_group [$inst getName]]]
  if {[dict get $domain [$inst getName]] eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend ring_flops $flop
  }
}
utl::report "Scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk"

# TILE EXITS
# Top chain j enters tile j at scan_in[0]. The tile's four chains are joined in the RTL, so the
# top segment starts at its scan_out[3].
set tile_exits {}
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [$block findInst "u_tile_$chain"]
  if {$tile eq "NULL"} {
    utl::error FLW 341 "Tile u_tile_$chain is missing."
  }
  set tile_exit [$tile findITerm "scan_out\[3\]"]
  lappend tile_exits [list $tile_exit {*}[centre [$tile_exit getBBox]]]
}

# SEGMENTS
# Clock flops are split into 16 segments whose sizes differ by one at most. Each flop goes to the
# nearest tile exit that still has room, taking the closest pairs first. Swaps between segments
# then shorten the total distance, because the greedy pass leaves the last segments scattered.
set count [llength $core_flops]
set costs {}
set pairs {}
for {set index 0} {$index < $count} {incr index} {
  set place [lrange [lindex $core_flops $index] 1 2]
  set row {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set length [distance $place [lrange [lindex $tile_exits $chain] 1 2]]
    lappend row $length
    lappend pairs [list $length $index $chain]
  }
  lappend costs $row
}
set room {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend room [expr {($chain + 1) * $count / 16 - $chain * $count / 16}]
}
set owner [lrepeat $count -1]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length index chain
  if {[lindex $owner $index] < 0 && [lindex $room $chain] > 0} {
    lset owner $index $chain
    lset room $chain [expr {[lindex $room $chain] - 1}]
  }
}
unset pairs

set members [lrepeat 16 {}]
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $owner $index]
  lset members $chain [concat [lindex $members $chain] $index]
}
for {set round 0} {$round < 20} {incr round} {
  set swaps 0
  for {set a 0} {$a < 16} {incr a} {
    for {set b [expr {$a + 1}]} {$b < 16} {incr b} {
      set leave_a [lsort -integer -decreasing -index 0 [lmap flop [lindex $members $a] {
        list [expr {[lindex $costs $flop $a] - [lindex $costs $flop $b]}] $flop}]]
      set leave_b [lsort -integer -decreasing -index 0 [lmap flop [lindex $members $b] {
        list [expr {[lindex $costs $flop $b] - [lindex $costs $flop $a]}] $flop}]]
      set moved 0
      foreach from_a $leave_a from_b $leave_b {
        if {$from_a eq "" || $from_b eq "" || [lindex $from_a 0] + [lindex $from_b 0] <= 0} {
          break
        }
        incr moved
      }
      if {$moved > 0} {
        set stay_a [lmap pair [lrange $leave_a $moved end] {lindex $pair 1}]
        set stay_b [lmap pair [lrange $leave_b $moved end] {lindex $pair 1}]
        set go_a [lmap pair [lrange $leave_a 0 $moved-1] {lindex $pair 1}]
        set go_b [lmap pair [lrange $leave_b 0 $moved-1] {lindex $pair 1}]
        lset members $a [concat $stay_a $go_b]
        lset members $b [concat $stay_b $go_a]
        incr swaps $moved
      }
    }
  }
  if {$swaps == 0} {
    break
  }
}

# CHAIN ORDER
# A segment runs from its start by nearest neighbour, and finishes the flops behind one clock gate
# before it moves on to the next gate's. Each gated branch has its own subtree, and in the first
# clock tree the branches' arrivals differed by up to 90 ps, which left 4,676 scan inputs with hold
# misses when the chain changed branch at every step. A chain never ends on a synchronizer's first
# stage, because scan_out would then carry an unsynchronized value.
proc nearest_path {flops start} {
  set path {}
  set here $start
  set group ""
  set group_penalty 1000000000
  while {[llength $flops] > 0} {
    set best 0
    set best_length -1
    set index 0
    foreach flop $flops {
      set length [distance $here [lrange $flop 1 2]]
      if {$group ne "" && [lindex $flop 3] ne $group} {
        incr length $group_penalty
      }
      if {$best_length < 0 || $length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path [lindex $flop 0]
    set here [lrange $flop 1 2]
    set group [lindex $flop 3]
  }
  set last [expr {[llength $path] - 1}]
  while {$last > 0 && [string match */first_stage* [[lindex $path $last] getName]]} {
    incr last -1
  }
  return [concat [lreplace $path $last $last] [list [lindex $path $last]]]
}

# PORT BUFFERS
# scan_in[16] drives nothing in the RTL and every scan_out is tied low, so buffer_ports gave none of
# them a buffer. Each gets one of the kind used on the other ports, beside its pin.
set port_master ""
foreach bterm [$block getBTerms] {
  if {$port_master ne "" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_master [[$iterm getInst] getMaster]
    }
  }
}

proc port_buffer {bterm master} {
  set block [$bterm getBlock]
  set core [$block getCoreArea]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    set inner_net [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm Y] connect $inner_net
    return $inner_net
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name [string map {[ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    set net [odb::dbNet_create [$inst getBlock] $name]
    $iterm connect $net
  }
  return $net
}

# STITCH
set order [open $::env(WORK_HOME)/scan_chains.txt w]
puts $order "# chain position element"
for {set chain 0} {$chain <= 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set position 0
  puts $order "$chain $position scan_in\[$chain\]"
  if {$chain < 16} {
    lassign [lindex $tile_exits $chain] tile_exit x y
    foreach pin {{scan_in[0]} {scan_out[3]}} {
      puts $order "$chain [incr position] u_tile_$chain/$pin"
    }
    set flops [lmap index [lindex $members $chain] {lindex $core_flops $index}]
    set path [nearest_path $flops [list $x $y]]
    set previous [output_net $tile_exit]
  } else {
    set path [nearest_path $ring_flops [centre [$scan_in getBBox]]]
    set previous [port_buffer $scan_in $port_master]
  }

  foreach inst $path {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN]]
    puts $order "$chain [incr position] [$inst getName]"
  }
  [port_buffer [$block findBTerm "scan_out\[$chain\]"] $port_master] connect $previous
  puts $order "$chain [incr position] scan_out\[$chain\]"
  set changes 0
  set group ""
  foreach inst $path {
    set next [dict get $gate_group [$inst getName]]
    if {$group ne "" && $next ne $group} {
      incr changes
    }
    set group $next
  }
  utl::report "Chain $chain: [llength $path] top flops, $changes clock gate changes, ending on [[lindex $path end] getName]"
}
close $order

remove_unused_tie_cells
