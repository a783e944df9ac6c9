# Timing view of the bank at one corner, and its abstract LEF

set corner $::env(ABSTRACT_CORNER)
set views $::env(BANK_VIEWS)

read_db $::env(BANK_ODB)
foreach library $::env(BANK_LIBS) {
  read_liberty $library
}

# A routed bank is timed on its extracted wires and built tree, a placed one on estimates.
if {[info exists ::env(BANK_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc constraints/ldq_bank_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BANK_SPEF)
} else {
  read_sdc constraints/ldq_bank_func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# The model takes the clock from the port, so the top adds its own tree latency.
set_clock_latency -source 0 [all_clocks]

# One model per input transition on the data inputs, joined into check tables afterwards. The
# clock port gets no transition, since the model would carry it into every arc.
set data_inputs [all_inputs -no_clocks]
foreach slew $::env(ABSTRACT_SLEWS) {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name ldq_bank_$corner -cell_name ldq_bank $views/ldq_bank_${corner}_at$slew.lib
}

# Checks with the on-chip variation, which write_timing_model leaves out
source flow/bank/view_checks.tcl
write_view_checks $data_inputs $::env(ABSTRACT_SLEWS) $::env(ABSTRACT_CLOCK_SLEWS) $views/ldq_bank_${corner}_at

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ldq_bank.lef
}
