# Planted fault for the third ECO stage: the global router's guide file comes out empty, so no
# changed net has guides. The case runs with a slew limit low enough that some net is repaired.
# The stage must stop with FLW-1163.
rename write_guides ldq_guard_write_guides
proc write_guides {file} {
  ldq_guard_write_guides $file
  close [open $file w]
  puts "guard: $file emptied after write_guides"
}
source $::env(LDQ_ROOT)/flow/top/eco3.tcl
