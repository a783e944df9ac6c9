# Planted fault for the first ECO stage: the global router's guide file comes out empty, so no
# changed net has guides. The stage must stop with FLW-0992.
rename write_guides ldq_guard_write_guides
proc write_guides {file} {
  ldq_guard_write_guides $file
  close [open $file w]
  puts "guard: $file emptied after write_guides"
}
source $::env(LDQ_ROOT)/flow/top/eco.tcl
