# Stand-alone SDC of one mode, read on the final layout as sign-off reads it

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set text [read $input]
close $input
file delete $written

# Library names differ by corner, so a lib cell is named by its cell alone.
set text [regsub -all {get_lib_cells \{[^{}/]+/([^{}/]+)\}} $text {get_lib_cells {*/\1}}]

set output [open $::env(HANDOFF_SDC) w]
puts $output "# $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) mode, from [file tail $::env(HANDOFF_MODE_SDC)]"
puts $output "# Port delays count from the register clock pin nearest the mean clock arrival at the slow corner."
puts $output "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts -nonewline $output $text
close $output
