# SCAN ENABLE TREE (tile, before repair_design)
# The functional SDC holds scan_en low, so buffer_ports skips the port and repair_design leaves its
# net alone: every SE pin of the tile would hang on one wire (82.6 ns of slew at SS in the first
# routed tile). The port gets a buffer just inside the core below its pin, and the case is lifted so
# that repair_design builds the tree under that buffer. The next stage reads the SDC again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} {
  error "scan_en_tree: the tile has no port scan_en"
}
set pin_box [$bterm getBBox]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
