# Planted fault for the first ECO stage's detailed route: once the signal layers have been set to the
# clock's for the inner clock nets' global route, a later call that would set them back is dropped,
# so the detailed route would take every net on M4 to M7. The stage must stop with FLW-0940 before
# the detailed route.
rename set_routing_layers ldq_guard_set_routing_layers
set ::ldq_guard_clock_layers 0
proc set_routing_layers {args} {
  set signal [lindex $args [expr {[lsearch $args -signal] + 1}]]
  if {$::ldq_guard_clock_layers} {
    puts "guard: set_routing_layers $args dropped"
    return
  }
  if {[lsearch $args -signal] >= 0 && $signal eq "M4-M7"} {
    set ::ldq_guard_clock_layers 1
  }
  ldq_guard_set_routing_layers {*}$args
}
source $::env(LDQ_ROOT)/flow/top/eco_route.tcl
