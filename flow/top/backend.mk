# ORFS settings of ldq_top from the clock tree to the final database

# Clock tree
# Timing repair runs in the hook instead, after the constraints are read again against the built tree.
# The tree builder balances each bank's clock pin with the insertion delay that the bank's Liberty
# states. A placed bank's abstract has no tree and a 924 fF clock pin, so the top's tree is only
# worth building against the routed bank's views.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LDQ_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(LDQ_ROOT)/flow/top/cts_post.tcl
export TOP_SDC = $(LDQ_ROOT)/flow/top/flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing repair at both corners, after the tree and at global route
# Extraction of the first routed top read its long insert nets 38 ps slower than the global route's
# estimate on average and up to 96 ps. With the fitted capacitance the estimate is 7 ps optimistic on
# average and up to 69 ps, so setup is repaired to a 70 ps margin.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 70

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LDQ_ROOT)/flow/top/global_route_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(LDQ_ROOT)/flow/top/final_report_pre.tcl

# GDS
# The placed bank's abstract comes without a layout, so the top's GDS then leaves the bank empty.
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(strip $(BANK_GDS)),,|ldq_bank)
