Top route 5: clock gates and the spread of the register clock
===============================================================

Route 5 is the top of route 4 (same synthesis, floorplan and placement, on the views of bank route 4) with
a new clock tree stage. Route 4's sign-off failed on the clock tree: 342 clock pins over 60 ps of slew at
TT and port registers up to 116 ps from the mean arrival at SS, with the hold misses at FF that follow
from it. Every trial below started from route 4's saved placement and was judged on the estimate after
the tree (slow corner, clock wires on M5, the registers of the top without the banks), before any
detailed route.

Cause
-----

The tree builder makes one subtree behind each of the 29 clock gates that the RTL instantiates. Those
gates are ``ICGx1``, and the gated registers of one gate spread over up to 100 um of the spine (the insert
skid slots from x = 3 to 99 um, the store queue slots from 3 to 91 um). Through that load the gated
branches arrived 100 to 250 ps after their gate's clock pin, and the tree builder balanced them against
the free registers only coarsely: route 4's tree, rebuilt here, put the gate pins anywhere from 254 to
613 ps and the registers from 463 to 722 ps.

.. code-block:: text

   ICG u_router.g_insert[0].u_skid.u_slot0_gate.u_icg  ICGx1  clk 257.4 gclk 358.2  regs 79  reg arr 505.0..528.1
   ICG u_regport.g_counter[2].u_gate.u_icg             ICGx1  clk 394.7 gclk 469.9  regs 32  reg arr 567.3..585.7
   ICG u_retire_flush.u_ret_gate.u_icg                 ICGx1  clk 612.9 gclk 640.6  regs 12  reg arr 701.8..703.1

Trials
------

.. list-table:: Estimate after the tree, 1,792 registers of the top
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - mean (ps)
     - 5% to 95% (ps)
     - over 62.5 ps from the mean
     - clock pins over 60 ps (SS)
   * - route 4 settings (gates ICGx1)
     - 583
     - 511 to 660
     - 486
     - 457
   * - gates ICGx4
     - 528
     - 467 to 581
     - 80
     - 427
   * - gates ICGx4, ``-balance_levels``
     - 528
     - 467 to 581
     - 80
     - 427
   * - gates ICGx8DC
     - 533
     - 467 to 602
     - 276
     - 414
   * - gates ICGx4, clusters of 16 sinks within 30 um
     - 532
     - 467 to 603
     - 300
     - 471

``-balance_levels`` changed nothing, and both the largest gate and tighter sink clusters made the tree
builder's balance worse. The ICGx4 gates stay, set in the tree stage's first hook.

A repair step after the tree was also tried: upsizing or splitting every clock net over 58 ps at SS,
repeaters for loads far from their driver, delay buffers in front of the early gates and leaf buffers,
and delay buffers at the banks' clock pins. It did not converge and is not in the flow, for two reasons
seen in the logs:

- Nets made through the database take the clock wire model only once the constraints are read again.
  A pass that read no net over the limit found 43 over after ``read_sdc`` (worst 104 ps), and one net
  went from 37 to 189 ps. With the constraints read again in every pass, each slew repair moved the
  arrivals it had just balanced, and the mean rose from 563 to 687 ps in three rounds while 473
  registers ended more than 62.5 ps from it.
- Balancing the registers without the banks left the banks 32 to 51 ps early against the registers'
  mean. Every path out of a bank then needed that much more hold: repair inserted 4,112 and 4,182 hold
  buffers (2,968 in route 4), and detailed placement failed on 171 and 198 of them.

Long nets
---------

Route 4's 149 signal pins over the 0.32 ns slew limit at SS sat on nets of about 50 loads, for example
``net6083`` (53 loads over 58 um, driven by one BUFx6f), which the estimate had kept under 0.26 ns. The
tree stage now holds every net to 24 loads before ``repair_design``. The limit stays in the stage's SDC
for the repair at global route, and sign-off's constraints do not carry it.

Global route
------------

The tree stage with ICGx4 gates and the fanout limit, then global route (commit 30925cd):

.. code-block:: text

   clock_tree: clk 1792 registers, mean 527.6, 5% 467.4, 95% 581.1, 80 more than 62.5 ps from the mean
   bank_clocks: u_bank1/clk ... inside the bank 505.2, against the registers' mean 527.6: -22.4
   bank_clocks: u_bank3/clk ... inside the bank 559.9, against the registers' mean 527.6: +32.3
   after the tree: repair_design: Inserted 1450 buffers in 1194 nets; Inserted 2721 hold buffers
   global route: no overflow (M2 40.2%, M3 21.9%, M4 44.5%, M5 7.5%, M6 15.4%, M7 1.0%), 471,130 um
   after repair at global route: setup WNS +66.7 ps against the 70 ps margin (2 endpoints under it),
     hold repair stopped at -10.1 ps in its table, at u_regport.read_data[3]/SI (RSZ-0064)

Against route 4 at the same stage, the spread of the registers' clock fell from 486 to 80 registers
outside the port skew window, with 247 fewer hold buffers, and the clock pins' slew is unchanged: the
leaf nets still spread along the spine.

Detailed route and sign-off
---------------------------

That global route went through the detailed route (12 threads, beside the release run at a lower
priority) and the final stage in ``build/top``. The router converged without violations in 17
iterations and 1 h 58 min (route 4: 11 iterations, 1 h 30 min alone). Sign-off ran on it without drc and
without the function checks (``--only`` with its own ``--out``):

.. list-table:: Sign-off, route 4 against route 5
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Route 4
     - Route 5
   * - signal slew at SS (limit 0.32 ns)
     - 149 pins over, worst 0.48 ns
     - none over (electrical passes)
   * - clock port skew, SS (limit 62.5 ps)
     - 116.4 ps, 301 of 1,255 over
     - 86.3 ps, 53 of 1,255 over
   * - clock port skew, TT and FF
     - 108.6 ps (102 over), 101.8 ps (25 over)
     - 77.6 ps (4 over), 70.9 ps (3 over)
   * - clock pin slew at TT (limit 60 ps)
     - 143.7 ps, 342 of 1,868 over
     - 119.0 ps, 318 of 1,868 over
   * - setup at SS
     - +2.7 ps
     - -33.3 ps, 6 of 5,059 endpoints, from ``st1_valid`` to ``u_regport.increment_q[15]``
   * - hold at FF
     - -22.0 ps, 74 endpoints
     - -40.5 ps, 80 endpoints, scan-in pins of the register port's counters
   * - hold at TT
     - -7.1 ps, 3 endpoints
     - -23.4 ps, 28 endpoints
   * - equiv, lvs, routing, grid, sdc, gatesim
     - pass
     - pass (the ICGx4 gates are proved equal to the RTL's ICGx1)
   * - IR drop (sign-off's analysis)
     - 3.10% and 2.83%
     - 3.10% and 2.83%
   * - wire length
     - 422,916 um
     - 428,450 um

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 109 s
   FAIL  electrical   13 of 14 items passed: nothing fails under the pending row ldq_top:electrical:slew/*
   fail setup/func/SS: -0.033344 ns, st1_valid to u_regport.increment_q[15]$_SDFF_PN0_/D; 6 of 5059 endpoints miss
   fail hold/func/FF: -0.040506 ns, u_regport.g_counter[1].count[11]$_SDFF_PN0_/QN to
        u_regport.g_counter[6].count[24]$_SDFF_PN0_/SI; 80 of 5099 endpoints miss
   fail port_skew/func/SS/clk: 0.086307 ns (at most 0.0625), u_router.u_snoop_queue.in_ready$_SDFF_PN0_/CLK
        at 0.5998, mean 0.5135; 53 of 1255 port registers over
   fail slew/func/TT: 119.01 ps (at most 60), u_regport.read_data[17]$_SDFFE_PN0P_/CLK; 318 of 1868 pins over

The fanout limit cleared the signal slew, and the gates cut the port skew outliers to a sixth, but the
tree still misses both clock limits, and the register port's counters lose hold between gated groups that
now sit further apart (``count[11]`` of counter 1 feeding the scan input of counter 6). Setup at SS now
misses on six paths from the store check inputs into the counters' increment register, where the mean
clock arrival that the port budgets count from has moved. Route 5 is therefore not the release's top: the
release keeps route 4's tree stage, and both changes return with the counters' scan order and hold
margin looked at together.

Not run on route 5: drc, the function checks (bench, coverage, mutants), faults and the project's own
checks other than the clock report.
