# Port budgets move to the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Tree as built, with each bank's clock against the top's registers
source $::env(LDQ_ROOT)/flow/common/clock_tree.tcl
ldq_clock_tree::summary clk
ldq_clock_tree::summary rp_clk
source $::env(LDQ_ROOT)/flow/top/bank_clocks.tcl
ldq_bank_clocks::report clk $::env(BANK_LIB_SLOW)

# Long nets
# Signal wires are estimated at the capacitance that extraction gave (0.227 fF/um), and repeaters go
# in every 100 um, the spacing at which BUFx12f is within 5% of its best delay on M4 at SS.
set_wire_rc -signal -resistance 0.0323 -capacitance 0.227
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
