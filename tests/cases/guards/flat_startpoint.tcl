# Planted fault for flat timing's list of bank input drivers (scripts/flat_timing.tcl): every path
# reports the reset port rst_n as its startpoint, which lies on no path through a bank input, so no
# path's pins hold its startpoint. The list must stop with "the startpoint ... is not among its
# path's pins".
rename get_property ldq_guard_get_property
proc get_property {args} {
  if {[lindex $args end] eq "startpoint"} {
    return [get_ports rst_n]
  }
  return [ldq_guard_get_property {*}$args]
}
source $::env(GUARD_FLAT_SCRIPT)
