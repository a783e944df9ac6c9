# Extraction of a routed top for a round of the third ECO (eco3.tcl)

# Cut resistances as in the earlier ECOs' extractions. The database is not written, since
# extract_parasitics drops the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO3_IN) 5_1_grt.sdc
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(TOP_ECO3_SPEF)
