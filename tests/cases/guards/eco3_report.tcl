# Planted fault for the third ECO stage: the timer's limit report gains a line that is neither a
# heading nor a violator. The stage must stop with FLW-1152 rather than read past it.
rename report_check_types ldq_guard_report_check_types
proc report_check_types {args} {
  ldq_guard_report_check_types {*}$args
  puts "max slew 0.3 over"
  puts "guard: an unreadable line added to the limit report"
}
source $::env(LDQ_ROOT)/flow/top/eco3.tcl
