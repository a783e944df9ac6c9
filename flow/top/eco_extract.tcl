# Extraction of the routed top for the ECO

# Cut resistances are the platform's RC settings (ohm), which the extraction rules leave out. A
# separate session, since extract_parasitics drops the router's patches from the database.
read_db $::env(RESULTS_DIR)/5_2_route.odb
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
