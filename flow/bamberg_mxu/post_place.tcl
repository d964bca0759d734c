source $::env(SHARED_SCRIPTS)/connect_supplies.tcl
source $::env(TOP_SCRIPTS)/grid.tcl

# SCAN ENABLE
# Every SE pin, every clock gate's test enable and every tile's scan_en must trace back to the
# scan_en port through buffers and inverters alone. A flop in that path would shift its own pattern
# into the enables.
set scan_port_net [[$block findBTerm scan_en] getNet]
set enable_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set pin [$inst findITerm SE]
  } elseif {$master eq "mxu_tile"} {
    set pin [$inst findITerm scan_en]
  } else {
    continue
  }
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $scan_port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_port_net} {
    utl::error FLW 342 "[$inst getName]/[[$pin getMTerm] getName] is not driven from scan_en through buffers."
  }
  incr enable_pins
}
utl::info FLW 343 "$enable_pins scan enable pins trace back to scan_en through buffers."

# REGION UTILIZATION
# Cell area over free row area, where rows already stop at the macro halos and the notch. The spine's
# north end runs from the top SRAM to the inner corner, and the strip is the channel along the
# notch's south edge.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set regions [dict create \
  spine_north [list $spine_west $sram_top $spine_east $corner_y] \
  notch_strip [list $corner_x [expr {$corner_y - $channel}] $core_east $corner_y]]

proc overlap {box region} {
  lassign $region x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {min([$box xMax] / double($dbu), $x1) - max([$box xMin] / double($dbu), $x0)}]
  set height [expr {min([$box yMax] / double($dbu), $y1) - max([$box yMin] / double($dbu), $y0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set report [open $::env(WORK_HOME)/region_utilization.txt w]
puts $report "# region x0 y0 x1 y1 (um), row area and cell area (um2), utilization, cells, of them in u_gather"
dict for {name region} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $region]}]
  }
  set cell_area 0.0
  set cells 0
  set gather_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [overlap [$inst getBBox] $region]
    if {$area > 0} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match u_gather/* [$inst getName]]} {
        incr gather_cells
      }
    }
  }
  set utilization [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]
  set line [format "%-12s %7.2f %7.2f %7.2f %7.2f %8.1f %8.1f %5.1f%% %6d %6d" $name {*}$region \
    $row_area $cell_area $utilization $cells $gather_cells]
  puts $report $line
  utl::report $line
}
close $report
