# Planted fault for the first ECO stage: an unknown route mode. The stage must stop with FLW-0991.
set ::env(TOP_ECO_ROUTE) unknown
source $::env(LDQ_ROOT)/flow/top/eco.tcl
