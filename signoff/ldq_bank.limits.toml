# ldq_bank: one bank partition of the load queue, placed eight times in ldq_top.
# Limits of the specification, from the statement of work (sections 3 and 4)
# and its partitioning. Port budgets of the partition are the project's own.
kind = "block"
kit = "asap7"
cells = 40000                    # twice the 20,000-cell estimate of one bank

[timing]

[[timing.clock]]                 # core clock, functional mode
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]                 # core clock during scan shift
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 0.5                # the bank's share of the 2% static drop per rail

[routing]
top_layer = "M5"                 # partitions route on M1-M5

[power]
macro_mw.fakeregfile_32x46 = 1.2 # IR analysis takes 1.2 mW per SRAM macro

[[goal]]                         # outline at RTL freeze: 114.48 x 57.24 um, 2:1 at 54% starting utilization
figure = "die_area_um2"
min = 6552
max = 6553
