# Liberty timing model of one level at one corner

read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# The model must not carry the driver that the constraints put on the clock port, since
# write_timing_model adds it into every arc. The bank's constraints skip it under SDC_NO_DRIVERS,
# and the top's have no such switch, so the command is disabled for this session.
set ::env(SDC_NO_DRIVERS) 1
set dropped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped_drivers
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "timing_model: $dropped_drivers set_driving_cell commands left out"

# The SPEF is read again, because OpenSTA times a load that was set after it wrongly until then.
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# The model takes the clock from the port, so the level above adds its own tree latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_LIB)
