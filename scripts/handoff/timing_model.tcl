# Liberty timing model of one level at one corner

read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# Drivers
# write_timing_model adds a clock port's driver into every arc, so each set_driving_cell of the
# constraints is applied to the data inputs alone. The bank's constraints skip theirs under
# SDC_NO_DRIVERS, since its model takes the input transition as check tables instead.
set ::env(SDC_NO_DRIVERS) 1
set driver_commands {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driver_commands $args
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set data_inputs [all_inputs -no_clocks]
set data_names [lmap port $data_inputs { get_full_name $port }]
set clock_drivers 0
foreach command $driver_commands {
  set kept {}
  foreach port [lindex $command end] {
    if {[get_full_name $port] in $data_names} {
      lappend kept $port
    } else {
      incr clock_drivers
    }
  }
  if {[llength $kept]} {
    set_driving_cell {*}[lrange $command 0 end-1] $kept
  }
}
puts "timing_model: [llength $driver_commands] set_driving_cell commands applied to data inputs,\
  $clock_drivers clock ports left without a driver"

# The SPEF is read again, because OpenSTA times a load that was set after it wrongly until then.
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# The model takes the clock from the port, so the level above adds its own tree latency.
set_clock_latency -source 0 [all_clocks]
# A level with check tables gets one model per input transition, joined afterwards.
if {[info exists ::env(HANDOFF_SLEWS)] && $::env(HANDOFF_SLEWS) ne ""} {
  if {[llength $driver_commands]} {
    error "timing_model: input drivers and check tables at once"
  }
  foreach slew $::env(HANDOFF_SLEWS) {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_LIB)_at$slew
  }
  source flow/bank/view_checks.tcl
  write_view_checks $data_inputs $::env(HANDOFF_SLEWS) $::env(HANDOFF_CLOCK_SLEWS) $::env(HANDOFF_LIB)_at
} else {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_LIB)
}
