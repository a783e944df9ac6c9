# Port budgets move to the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Tree as built
source $::env(LDQ_ROOT)/flow/common/clock_tree.tcl
source $::env(LDQ_ROOT)/flow/top/bank_clocks.tcl
ldq_clock_tree::summary clk
ldq_clock_tree::summary rp_clk

# Tree placement
# The tree builder lays out the branch points of a subtree whose registers lie in a flat band across
# the wrong axis, and legalisation then packs its buffers at one end of the band. We keep its
# topology and move every buffer to the clock pins that it serves, give each register to the
# nearest leaf of its subtree, and put repeaters on loads more than 45 um from their driver. The
# banks' clock pins go onto the spine's root net with repeaters of their own, since their own tree
# makes them the latest group anywhere further down.
source $::env(LDQ_ROOT)/flow/top/clock_place.tcl
source $::env(LDQ_ROOT)/flow/top/clock_leaves.tcl
source $::env(LDQ_ROOT)/flow/top/clock_balance.tcl
ldq_clock_balance::strip
ldq_clock_balance::blocks_to_root clk_spine
ldq_clock_place::run
detailed_placement
ldq_clock_leaves::run 16
ldq_clock_place::run
detailed_placement
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
ldq_clock_tree::summary clk
ldq_clock_balance::repeat 45 BUFx8_ASAP7_75t_L rep
detailed_placement
ldq_clock_leaves::report
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Tree balance
set bank_insertion [ldq_bank_clocks::insertion $::env(BANK_LIB_SLOW)]
foreach pass {1 2 3} {
  ldq_clock_balance::pad clk_spine $bank_insertion 25 5 pad$pass
  detailed_placement
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -placement
}
ldq_clock_balance::report clk_spine $bank_insertion

# Tree as balanced
ldq_clock_tree::summary clk
ldq_clock_tree::summary rp_clk
ldq_bank_clocks::report clk $::env(BANK_LIB_SLOW)
ldq_clock_balance::spread clk 62.5

# Long nets
# Signal wires are estimated at the capacitance that extraction gave (0.227 fF/um), and repeaters go
# in every 100 um, the spacing at which BUFx12f is within 5% of its best delay on M4 at SS.
set_wire_rc -signal -resistance 0.0323 -capacitance 0.227
estimate_parasitics -placement
# Nets of about 50 loads along the spine read 0.48 ns of slew at SS after extraction of top route 4,
# where this estimate had kept them under 0.26 ns, so no net keeps more than 24 loads. The limit is
# written into the stage's SDC and holds at global route too.
set_max_fanout 24 [current_design]
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
