# Planted fault for the first ECO stage's detailed route: the ECO's guide file ends inside a net's
# guides, as a file cut short would. The stage must stop with FLW-0939 before the detailed route.
set path $::env(RESULTS_DIR)/5_4_eco.guide
set input [open $path]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $path w]
puts $output [join [lrange $lines 0 end-1] \n]
close $output
puts "guard: last line of $path removed"
source $::env(LDQ_ROOT)/flow/top/eco_route.tcl
