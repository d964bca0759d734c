# SCAN ENABLE
# The SDC holds scan_en low, so buffer_ports skipped it and the resizer leaves its net alone, which
# would leave every SE pin of the top on one wire. The port gets its buffer here and the case is
# lifted for repair_design to build the tree. The next stage reads the SDC again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([[[$block findBTerm scan_en] getBBox] xMin]) / $dbu}]
set y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_en] -location [list $x $y] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
