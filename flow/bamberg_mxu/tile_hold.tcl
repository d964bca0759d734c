# HOLD ON PATHS FROM THE TILES
# The top is timed with the tile's timing views, which give one clock-to-output arc per tile port.
# Flat timing of both routed netlists found u_tile_12/scan_out[3] -> u_network/op_y[415]/SI 1.1 ps short
# of hold at FF, where the top's own timing gave it +12.4 ps. Endpoints that a tile's output reaches with
# less than the margin get a delay cell in front of their pin, where their setup has 150 ps to spare;
# the other paths from the tiles had more than 30 ps in the top's own timing. The views are now shifted
# to be hold-safe against flat timing of the tile alone (scripts/tile_views.py), which leaves out the
# top's own drivers and loads. The views that held a 0.90 early derate read at most 6.8 ps (FF) and
# 15.0 ps (SS) above flat timing at the top ('make view-margin'), and the 20 ps stay until the shifted
# views have been measured there.
# insert_buffer legalizes each new cell, so a caller runs this after a legalization. Returns the number
# of delay cells.
proc insert_tile_hold_cells {prefix margin} {
  set hold_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  if {$hold_cell eq ""} {
    utl::error FLW 391 "The delay cell HB4xp67_ASAP7_75t_R is not in the libraries."
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set start [get_property $path startpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "mxu_tile"} {
      continue
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name $start]]
  }
  set inserted 0
  foreach end $ends {
    lassign $end name slack start
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::warn FLW 392 "Hold at $name from $start is [format %.1f $slack] ps, and it is no cell pin; left."
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 150} {
      utl::warn FLW 393 "Hold at $name from $start is [format %.1f $slack] ps, but setup has only [format %.1f $setup] ps; left."
      continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name ${prefix}_$inserted \
      -net_name ${prefix}_net_$inserted
    utl::info FLW 390 [format "%s from %s: %.1f ps of hold, a delay cell in front." $name $start $slack]
    incr inserted
  }
  utl::report "Delay cells on paths from the tiles ($prefix): $inserted"
  return $inserted
}
