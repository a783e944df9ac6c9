# Planted fault for the first ECO stage's detailed route: the global route of the inner clock nets on
# the clock's layers writes an empty guide file, so it holds no guides for them. The stage must stop
# with FLW-0938 before the detailed route.
rename write_guides ldq_guard_write_guides
proc write_guides {file} {
  ldq_guard_write_guides $file
  if {[string match *_clock_layers.guide $file]} {
    close [open $file w]
    puts "guard: $file emptied after write_guides"
  }
}
source $::env(LDQ_ROOT)/flow/top/eco_route.tcl
