# ROUTED PARASITICS FOR THE ECO
# The router's database is extracted in a session of its own, because extract_parasitics drops the
# router's patches from the database it runs on. The ECO then reads this SPEF into a fresh copy of the
# database, which keeps its patches for an incremental route or for being written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if {![file exists $::env(RESULTS_DIR)/5_4_eco_before.spef] || [file size $::env(RESULTS_DIR)/5_4_eco_before.spef] == 0} {
  utl::error FLW 350 "The extraction for the ECO wrote no SPEF."
}
