# Detailed route after the second ECO: the changed nets around the wires kept, or every net

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco2_placed.odb 5_1_grt.sdc
source $::env(LDQ_ROOT)/flow/top/eco_free_nets.tcl
set guides $::env(RESULTS_DIR)/5_5_eco2.guide
if {[file size $guides] > 0} {
  # Inner clock nets on the clock's layers (eco_free_nets.tcl)
  source $::env(FASTROUTE_TCL)
  source $::env(LDQ_ROOT)/flow/top/global_route_pre.tcl
  set merged $::env(RESULTS_DIR)/5_5_eco2_clock.guide
  ldq_eco_clock_guides::run $guides $merged $::env(RESULTS_DIR)/5_5_eco2_clock_layers.guide
  read_guides $merged
  eco_free_listed_nets [ord::get_db_block] $::env(TOP_ECO_FREE_PINS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco2_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 947 "eco2: $violations routing violations left"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco2.odb
