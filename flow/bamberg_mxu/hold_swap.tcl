# HOLD BY THRESHOLD SWAP
# On the routed and extracted database, a data cell on a path short of hold can take its slower twin
# (SLVT to LVT, LVT to RVT), the launch register included; clock cells are never touched. In the tenth
# routed top, four SRAM data registers were 0.1 to 3.8 ps short of hold at FF after the ECO's route;
# an RVT twin of the last buffer on the worst path gave it 3.7 ps, and an RVT twin of its launch
# register's leaf clock buffer 1.6 ps more (scratch sta on that netlist). A swap is kept only if it
# raises its endpoint's hold slack, neither the worst hold slack nor the total negative hold slack
# falls, and the worst setup slack stays at least at the smaller of its value before and the setup
# margin.
# Returns the kept swaps as a list of {instance master} pairs.
proc slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    set vt L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set vt R
  } else {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]] == 0} {
    return ""
  }
  return $twin
}

proc swap_vt_for_hold {margin setup_margin max_swaps} {
  set kept {}
  set tried [dict create]
  set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_margin)}]
  for {set round 1} {$round <= 10 && [llength $kept] < $max_swaps} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # Paths go stale once the netlist changes, so each path's endpoint and cells are read first, the
    # cells nearest the endpoint first.
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set cells [linsert $cells 0 [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
        }
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    set round_kept 0
    foreach item $work {
      lassign $item endpoint cells
      foreach inst $cells {
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        # get_property gives slack in the SDC's unit (ps), as the margin is.
        set end_before [get_property $endpoint slack_min]
        if {$end_before >= $margin} {
          break
        }
        set old_master [$inst getMaster]
        set twin [slower_twin [$old_master getName]]
        if {$twin eq ""} {
          continue
        }
        dict set tried [$inst getName] 1
        set hold_before [sta::worst_slack_cmd min]
        set tns_before [sta::total_negative_slack_cmd min]
        $inst swapMaster $twin
        set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {[get_property $endpoint slack_min] <= $end_before ||
            [sta::worst_slack_cmd min] < $hold_before || [sta::total_negative_slack_cmd min] < $tns_before ||
            $setup_after < $setup_floor} {
          $inst swapMaster $old_master
          continue
        }
        lappend kept [list [$inst getName] [$twin getName]]
        incr round_kept
        if {[llength $kept] >= $max_swaps} {
          break
        }
      }
    }
    if {$round_kept == 0} {
      break
    }
  }
  utl::report "Cells swapped to a slower threshold for hold: [llength $kept]; setup [format %.1f \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  foreach swap $kept {
    utl::report "  [lindex $swap 0] -> [lindex $swap 1]"
  }
  return $kept
}
