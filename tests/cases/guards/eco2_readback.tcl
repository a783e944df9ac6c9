# Planted fault for the second ECO stage: an output delay that does not move the slack one for one.
# Every set_output_delay that the stage sets on a bank input, written as -max followed by the value
# (the SDC's own delays, written with the value first, are left alone), other than its probe value of
# 1000 ps is applied 3 ps larger, so a bank input's slack reads 3 ps under its flat slack. The stage
# must stop with FLW-0950.
rename set_output_delay ldq_guard_set_output_delay
proc set_output_delay {args} {
  set index [lsearch -exact $args -max]
  if {$index >= 0} {
    set value [lindex $args [expr {$index + 1}]]
    if {[string is double -strict $value] && $value != 1000.0} {
      lset args [expr {$index + 1}] [expr {$value + 3.0}]
    }
  }
  ldq_guard_set_output_delay {*}$args
}
source $::env(LDQ_ROOT)/flow/top/eco2.tcl
