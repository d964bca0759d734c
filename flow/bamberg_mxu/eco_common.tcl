# Procedures that both sessions of the top's routed ECO use (eco.tcl, eco_route.tcl).

# The routed wires were extracted in a session of their own (eco_extract.tcl), so that the ECO's
# database keeps the router's patches. The SPEF is read for both corners; new nets get estimates from
# their global routes.
proc read_parasitics {spef} {
  if {![file readable $spef]} {
    utl::error FLW 351 "The ECO's SPEF $spef is missing."
  }
  foreach scene [get_scenes *] {
    read_spef -corner $scene $spef
  }
}

proc report_state {label} {
  utl::report "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
