# Detailed route of a round of the third ECO: the changed nets around the wires kept

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO3_OUT).placed.odb 5_1_grt.sdc
source $::env(LDQ_ROOT)/flow/top/eco_free_nets.tcl
# Inner clock nets on the clock's layers (eco_free_nets.tcl)
source $::env(FASTROUTE_TCL)
source $::env(LDQ_ROOT)/flow/top/global_route_pre.tcl
set stem $::env(RESULTS_DIR)/$::env(TOP_ECO3_OUT)
ldq_eco_clock_guides::run $stem.guide $stem.clock.guide $stem.clock_layers.guide
read_guides $stem.clock.guide
eco_free_listed_nets [ord::get_db_block] $::env(TOP_ECO_FREE_PINS)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(TOP_ECO3_OUT)_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 1165 "eco3: $violations routing violations left"
}
orfs_write_db $stem.odb
