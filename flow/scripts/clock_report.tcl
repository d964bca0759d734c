set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set results $::env(RESULTS_DIR)
set out $::env(REPORT_FILE)

# DESIGN AND ONE CORNER
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $results/$stage.odb
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A stage before the route is read with the estimates that the flow used there.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(REPORT_CLOCK_LAYER)
if {$stage eq "6_final" || $stage eq "5_route"} {
  read_spef $results/6_final.spef
} elseif {[string match 5_1_grt* $stage]} {
  read_guides $results/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $out w]
proc line {args} {
  puts $::report [join $args "\t"]
}
line figure value
line stage $stage
line corner $corner

# TREE CELLS
# A tree cell is a buffer or inverter that drives a clock net. Clock gates count as levels but not as tree
# cells.
set block [ord::get_db_block]
set tree {}
set gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict incr tree $master
    }
  }
}
set total 0
foreach master [lsort [dict keys $tree]] {
  line cells_$master [dict get $tree $master]
  incr total [dict get $tree $master]
}
line tree_cells $total
line clock_gates $gates

# LEVELS
# Tree cells and clock gates between the clock port and each register clock pin.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}
set registers [get_cells -quiet -filter "ref_name =~ SDF*||ref_name =~ DFF*" *]
set depths {}
set behind_gate {}
foreach cell $registers {
  set inst [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set depth 0
  set driver [driver_of $clock]
  while {$driver ne ""} {
    incr depth
    set upstream [$driver getInst]
    set input ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    if {[string match ICG* [[$upstream getMaster] getName]]} {
      dict set behind_gate [$inst getName] 1
    }
    set driver [driver_of $input]
  }
  dict incr depths $depth
}
foreach depth [lsort -integer [dict keys $depths]] {
  line registers_at_level_$depth [dict get $depths $depth]
}

# LEAF NETS
set fanouts {}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    incr sinks
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$sinks == 0} continue
  lappend fanouts $sinks
  set dbu [$block getDbUnitsPerMicron]
  lappend spans [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}
set fanouts [lsort -integer $fanouts]
set spans [lsort -real $spans]
line leaf_nets [llength $fanouts]
line leaf_fanout_median [lindex $fanouts [expr {[llength $fanouts] / 2}]]
line leaf_fanout_max [lindex $fanouts end]
line leaf_span_median_um [format %.1f [lindex $spans [expr {[llength $spans] / 2}]]]
line leaf_span_max_um [format %.1f [lindex $spans end]]

# ARRIVALS
# Each register's latency is midway between early and late, as the port budgets take it.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times {}
set gated {}
set free {}
dict for {pin corners} $latencies {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  lappend times $time
  if {[dict exists $behind_gate [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend gated $time
  } else {
    lappend free $time
  }
}
proc spread {values} {
  if {![llength $values]} { return {- - - -} }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format %.1f $min] [format %.1f $mean] [format %.1f $max] [format %.1f [expr {$max - $min}]]]
}
foreach {name values} [list all $times gated $gated free $free] {
  lassign [spread $values] min mean max range
  line arrival_${name}_count [llength $values]
  line arrival_${name}_min_ps $min
  line arrival_${name}_mean_ps $mean
  line arrival_${name}_max_ps $max
  line arrival_${name}_spread_ps $range
}

# CLOCK SLEW
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
}
line clock_slew_max_ps [format %.1f $worst]

# TIMING AND HOLD CELLS
line setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
line hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
line hold_cells $hold_cells
line cells [llength [$block getInsts]]

# POWER
# REPORT_ACTIVITY names a Tcl file that sets pin activities, such as the workload's from a sign-off
# power run. Without one, every clock toggles each cycle behind every gate, and data at the tool's
# default rate.
if {[info exists ::env(REPORT_ACTIVITY)] && $::env(REPORT_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(REPORT_ACTIVITY)
  line activity workload
} else {
  line activity default
}
set power [sta::design_power [sta::cmd_scene]]
foreach {group offset} {total 0 sequential 4 combinational 8 clock 12 macro 16} {
  line power_${group}_mw [format %.3f [expr {[lindex $power [expr {$offset + 3}]] * 1e3}]]
}
close $report
