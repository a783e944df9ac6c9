# Extraction and netlist of the top after its first ECO

# Cut resistances as in the first ECO's extraction. The database is not written, since
# extract_parasitics drops the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco2_in.spef
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_5_eco2_in.v
