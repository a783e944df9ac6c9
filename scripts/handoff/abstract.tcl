# Abstract LEF of the final layout

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Open layers
# The core routes over the top on the free tracks of the M7 reservation, so M7 is obstructed
# only by the block's own shapes there, not as a whole layer.
if {[info exists ::env(HANDOFF_OPEN_LAYERS)] && $::env(HANDOFF_OPEN_LAYERS) ne ""} {
  set shapes $::env(HANDOFF_LEF).shapes
  write_abstract_lef -bloat_factor 0 $shapes
  if {[catch {exec python3 [file dirname [info script]]/open_layers.py $::env(HANDOFF_LEF) $shapes \
      {*}$::env(HANDOFF_OPEN_LAYERS)} message]} {
    utl::error FLW 990 "abstract: $message"
  }
  puts $message
  file delete $shapes
}
