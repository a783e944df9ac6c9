# Planted fault for the second ECO stage's detailed route: the router stops after its first pass,
# which leaves violations. The stage must stop with FLW-0947.
rename detailed_route ldq_guard_detailed_route
proc detailed_route {args} {
  puts "guard: detailed_route $args -droute_end_iter 1"
  ldq_guard_detailed_route {*}$args -droute_end_iter 1
}
source $::env(LDQ_ROOT)/flow/top/eco2_route.tcl
