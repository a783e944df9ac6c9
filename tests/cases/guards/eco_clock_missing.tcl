# Planted fault for the first ECO stage's detailed route: the ECO's guide file has lost the guides of
# an inner clock net that the ECO changed. The stage must stop with FLW-0937 before the detailed route.
set path $::env(RESULTS_DIR)/5_4_eco.guide
set input [open $path]
set lines [split [read $input] \n]
close $input
set kept {}
set skip 0
foreach line $lines {
  if {[string trim $line] eq "clknet_2_3__leaf_clk_spine_regs"} {
    set skip 1
  }
  if {!$skip} {
    lappend kept $line
  } elseif {[string trim $line] eq ")"} {
    set skip 0
  }
}
set output [open $path w]
puts -nonewline $output [join $kept \n]
close $output
puts "guard: guides of clknet_2_3__leaf_clk_spine_regs removed from $path"
source $::env(LDQ_ROOT)/flow/top/eco_route.tcl
