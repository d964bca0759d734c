source $::env(TILE_SCRIPTS)/tile_util.tcl
set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
utl::report "Stitching $count scan flops into $chains chains"

# CHAIN ORDER
# Chain k takes the k-th stripe of flops from the west, which lies under its pins. It runs south through
# the west half of the stripe and back north through the east half, in bands of four rows with the
# direction alternating from band to band.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops band northward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set rows [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set rows [lreverse $rows]
  }
  set ordered {}
  set eastward 1
  foreach row $rows {
    set members [lsort -integer -index 0 [dict get $bands $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# PORT BUFFERS
# The RTL leaves scan_in unloaded and ties scan_out low, so buffer_ports gave neither a buffer. Each gets
# one of the kind used on the other ports, placed under its pin. For an input the buffer's output net is
# returned, for an output its input pin.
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
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  $buffer setLocation [[$bterm getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lsort -integer -index 0 [lrange $flops $first $last]]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 0] \
    [serpentine [lrange $stripe $middle end] $band 1]]
  set members [lmap flop $order {lindex $flop 2}]

  # A chain never ends on a synchronizer's first stage, because scan_out would then carry an
  # unsynchronized value out of the tile.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match *sync* [[lindex $members $end] getName]]} {
    set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
    incr end -1
  }

  # STITCH
  set previous [port_buffer [$block findBTerm "scan_in\[$chain\]"] $port_master]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  [port_buffer [$block findBTerm "scan_out\[$chain\]"] $port_master] connect $previous
  utl::report "Chain $chain: [llength $members] flops, from [[lindex $members 0] getName]\
    to [[lindex $members end] getName]"
}

remove_unused_tie_cells
