# Planted fault for the second ECO stage: an unknown route mode. The stage must stop with FLW-0993.
set ::env(TOP_ECO_ROUTE) unknown
source $::env(LDQ_ROOT)/flow/top/eco2.tcl
