# SETUP BY THRESHOLD SWAP
# On a routed database, a cell on a path short of setup can take its SLVT twin. The LVT, RVT and SLVT
# views of each ASAP7 cell differ only in the threshold-implant obstruction, so pins, size and wires
# stay as they are and nothing needs routing again. The swap is made in the database, which keeps the
# nets' SPEF parasitics (on the routed tile, a swap and its undoing gave back the endpoint slack to the
# femtosecond). A swap is kept only if it raises its endpoint's setup slack, the worst setup slack
# does not fall, and the worst hold slack stays at least at the smaller of zero and its value before,
# because a faster cell on a shared branch shortens the hold paths through it as well.
# Returns the kept swaps as a list of {instance master} pairs.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} {
    return ""
  }
  return $twin
}

proc swap_vt_for_setup {margin max_swaps} {
  set kept {}
  set tried [dict create]
  set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  for {set round 1} {$round <= 20 && [llength $kept] < $max_swaps} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # Paths go stale once the netlist changes, so each path's endpoint and cells are read first.
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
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
        set old_master [$inst getMaster]
        set twin [slvt_twin [$old_master getName]]
        if {$twin eq ""} {
          continue
        }
        set end_before [get_property $endpoint slack_max]
        if {$end_before >= $margin} {
          break
        }
        dict set tried [$inst getName] 1
        set setup_before [sta::worst_slack_cmd max]
        $inst swapMaster $twin
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {[get_property $endpoint slack_max] <= $end_before || $setup_after < $setup_before ||
            $hold_after < $hold_floor} {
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
  utl::report "Cells swapped to SLVT for setup: [llength $kept]; setup [format %.1f \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  foreach swap $kept {
    utl::report "  [lindex $swap 0] -> [lindex $swap 1]"
  }
  return $kept
}
