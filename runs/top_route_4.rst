Top route 4: spine placement, supply pins and wire model, judged at global route
==============================================================================

Route 4 is the top on the views of bank route 4 (commit a49b6ef), built from synthesis to global route
three times (6 threads, OR_SEED 1) before a detailed route. Each trial answered one question from top
route 2, and only the third (C) went on to the detailed route (12 threads), the final stage and sign-off. The figures of route 3 (same bank, same synthesis, none of these
changes) stand as the reference.

Supply pins and IR drop
-----------------------

Route 2 had its VDD and VSS pins on the ends of the M8 straps at the die's west and east edges, and on the
ends of the spine's rails, so sign-off fed the whole grid from the die's two short edges. Its drop grew
from the edges to the centre (bins of 40 um, worst instance in each):

.. code-block:: text

   VDD drop (mV) by x: 0:9.8 40:12.8 80:12.6 120:15.0 160:16.2 200:15.5 240:15.6 280:13.7 320:11.6 360:9.4 400:5.9 440:4.0

The M9 straps are now the block's pins (``define_pdn_grid -pins {M9}``), as a block whose core grid
lands on it from above expects. Sign-off's own script for route 2, with the M9 straps as its sources in
place of the edge pins, read 0.58% on both rails in place of 2.32% and 2.00%. Setting one group of layers
at a time to no resistance gave the shares in the specification's drop budget (Specification, section
Power grid): the rails take 0.48 to 0.50 points, at a cluster of clock buffers beside the insert skid
buffers, the M7 straps 0.13 to 0.17, the stacks 0.09 to 0.14 and the M8 mesh 0.04 to 0.06.

.. code-block:: text

   run      zero resistance on           VDD worst   VSS worst
   base     none                         0.58%       0.58%
   mesh     M8, V7, V8                   0.54%       0.52%
   m7       M7, V6                       0.45%       0.41%
   stack    V2 to V5, M3 to M6           0.49%       0.44%
   rails    M1, M2, V1                   0.10%       0.08%

Spine tracks under the supply stacks
------------------------------------

A query of the supply wires of route 3 in the spine (y = 57.24 to 81.54 um) found 3,362 stacks from M2
to M7 (one via of each cut layer at every rail under an M7 strap of its net). Their pads cut 155 of the
506 M4 tracks (31%) about 80 times each, 196 of the 379 M6 tracks (52%) about 120 times each, and 9% of
the M3 and M5 tracks. Global routing had derated M4 by only 17% and M6 by 19% in all, the platform's
adjustment plus about 2 points, so it took those tracks as free for long wires.

Trial A counted the cut tracks as lost inside the spine (adjustments of 0.45 on M4 and 0.60 on M6 there).
Global routing then overflowed and was still in its extra iterations after 14 of 30, so it was stopped.
The moves that it needed (off the spine to M6 over the banks) run out of room at the spine's edges. The
adjustments were taken out again. What stayed is a placement blockage under each M7 strap in the spine,
made after global placement and split around the fixed tap cells there, so that no cell has its pins
under the M3 pads:

.. code-block:: text

   strap_blockages: no cells under 81 M7 straps in the spine

Logic of each bank
------------------

The flat netlist keeps no module names on most cells, so each bank's own logic was found from its pins:
the fan-in that reaches no other load and the fan-out fed by no other driver, about 400 cells (39 um2) a
bank, with its arbiter's registers. In route 3 that logic sat between the ports and its bank, a third of
it near the spine's centre (drivers of ``u_bank3``'s inputs at x = 200, 357 and 399 um for the 10th, 50th
and 90th percentile, against the bank's pins at 379 to 441 um).

Trials A and B held each bank's logic in a region 2.16 um deep along its bank's pin edge, over its
request and result pins. Global placement honoured the regions (after the placement blockages moved to
after it, since the placer counted every blockage against each region and gave it a negative target
density), and the regions were released before detailed placement, whose improvement pass (DPL-0400) and
placement check both stop on region cells. The result was worse on every count:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After placement or the tree
     - Route 3
     - B, regions
     - C, no regions
   * - nets crossing the spine's centre (x = 248 um)
     - 942
     - 1,420
     - 939
   * - peak pin density (pins/um2, 5 um bins)
     - 14.6
     - 17.3
     - 14.2
   * - repeaters for long wires after the tree
     - 
     - 1,946 in 1,839 nets
     - 1,255 in 1,075 nets
   * - hold buffers after the tree
     - 
     - 4,133
     - 2,968
   * - cells after the tree
     - 
     - 25,957
     - 23,352
   * - global route
     - no overflow
     - overflow after 12 extra iterations, stopped
     - no overflow after 2

Each bank's multiplexers select among the same three insert and three check buses, so held beside the
banks they need every bus to reach all four columns, and the crossing count rose by half. The placer's
own choice, which leaves the east banks' multiplexers between the ports and the banks, gives the shorter
wiring. The regions were dropped, and the specification now leaves these cells to the placer.

Wire model and margins
----------------------

Route 2's extraction read the long insert nets 66 ps slower than a fresh global route's estimate on the
same layout (mean over the 20 worst paths into ``u_bank3`` and ``u_bank7``; 38 ps mean, 96 ps worst over
253 bank insert endpoints). The capacitance was 1.32 times the estimate, two thirds of it coupling between
the spine's buses, and the platform's M4 and M6 values (0.189 and 0.176 fF/um) lie under the fitted 0.223
and 0.233. The flow now estimates with the fitted values (global route: per layer; after the tree:
0.227 fF/um), puts a repeater in every net over 100 um after the tree, repairs setup to a 70 ps margin,
and works to 80% of the slew and capacitance limits. The inputs' hold paths are constrained 20 ps shorter
in the flow than at sign-off, for the snoop address inputs that extraction left 7.7 ps short, and the
nets of the scan ports are kept, so that repair no longer removes their port buffers.

.. code-block:: text

   after the tree: repair_design -max_wire_length 100: Inserted 1255 buffers in 1075 nets
   after the tree: Inserted 2968 hold buffers; worst slack max -10.35, min 8.14 (fitted wire model)
   global route: no overflow (M2 40.2%, M3 22.0%, M4 44.3%, M5 7.0%, M6 14.9%, M7 0.7%), 465,102 um
   after repair at global route: setup WNS +60.7 ps against the 70 ps margin (2 endpoints under it), hold +10.0 ps

Not checked at this stage: the clock tree, which still spreads the registers' arrivals by 358 ps between
gated and free branches, with a clock gate output in the store queue at 239 ps of slew (estimated).

Detailed route, final stage and sign-off
----------------------------------------

Trial C's global route went through ``make top-route`` with the router on 12 threads. It converged
without a cap in 11 iterations and 1 h 30 min, against 48 iterations and 4 h 40 min for route 1, whose
last violations sat for 20 iterations in the spine's densest bins:

.. code-block:: text

   iteration    0     1     2    3    4   5   6   7   8   9   10  11
   violations 16583 4564 4216  570  208  66  44  30  30   1    1   0
   (route 1 after iteration 5: 969 violations)

After iteration 5 the 66 left sat at x = 200 to 280 um, most of them M3 shorts to the M3 pads of the
supply stacks under two M7 straps near the centre channel. The final stage first left rows open under
the placement blockages, which sign-off's lvs saw as 1,758 n-wells without a tap; the blockages are now
lifted before the filler cells go in (``fill_pre: 245 placement blockages lifted``), and lvs passes.

Sign-off (``signoff run signoff/ldq_top.toml --record``, all checks but drc, and drc in a run of its own):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Top route 2
     - Top route 4
   * - setup at SS
     - -70.5 ps
     - +2.7 ps
   * - hold
     - -7.7 ps SS, -7.1 ps FF (snoop inputs)
     - -22.0 ps FF (74), -7.1 ps TT (3), scan-in pins
   * - slew
     - 120 pins, worst 0.415 ns
     - 149 pins, worst 0.48 ns
   * - port buffers
     - two scan outputs without
     - pass
   * - routing, lvs
     - 36 violations, 10 shorts
     - pass
   * - drc
     - 17,119 V6 spacing markers
     - pass (140 of 700 windows, 1,900 s)
   * - levels
     - fails (bank of c0b8112)
     - pass
   * - IR drop (sign-off)
     - 2.32% VDD, 2.00% VSS
     - 3.10% VDD, 2.83% VSS
   * - clock slew at TT, port skew
     - 47.6 ps, pass
     - 143.7 ps (342 pins), 116 ps

Setup now meets with the fitted wire model, the scan port buffers stay, and the routing, lvs, drc and
levels checks pass; the 78 nm cut pitch removed the V6 spacing markers. Three classes got worse or new:

- IR drop. Route 2's run counted no power for a bank that had no passing run of its own; route 4's counts
  each bank at 52.5 mW, 428 mW in all. The analysis draws each bank's 75 mA at one node, the only voltage
  that it reports for the bank, so the current spreads from there through the bank's own M5 pin straps.
  With M5 at no resistance, the same script reads 1.11% (VDD) and 1.19% (VSS); with M8 and M9 at none,
  2.67%; with M7, 2.07%; with M6, 2.33%. The drop budget in the specification was set on route 2 without
  the banks' current and holds for the top's own cells only.
- The clock tree. The project's clock report reads 421 pins over 60 ps at TT (worst 195.7 ps), against 27
  at route 2. Sign-off's clock checks, which route 2 passed, read 342 pins over at TT and 116 ps of port
  skew. An analysis of the tree after CTS found every clock gate to be ICGx1 with 68 to 85 um of wire to
  its subtree's root buffer, leaf buffers with loads spread 55 to 106 um along the spine, and long wires
  to the bank clock pins. A trial script of resizing and splitting cut the estimate from 464 to 13 pins
  over at TT, but it has not been made a flow step or routed.
- Hold at FF. The misses are scan-in pins in the register port, whose capture clocks come late on that
  tree; the flow's repair, on estimated clock wires, had met hold by 10 ps.

The project's own checks on the final databases: scan shift passes (40 chains, 19,036 flops), SLVT is
17.6% (24,054 logic cells), and the clock report fails as above. Flat timing (``make flat-timing-report``,
the flow's own extraction of both levels) reads setup -17.0 ps at SS on three paths from the insert skid
buffers into ``u_bank7``'s insert stage (sign-off through the bank's views: +2.7 ps), and hold -22.0 ps
at FF on 71 endpoints: the scan-in misses that sign-off reports, and one path from ``u_bank1`` to the
top's reject register (-2.5 ps). Inside the banks the worst hold is +3.0 ps at FF.

.. code-block:: text

   flat_timing: SS setup WNS -17.0 ps TNS -33.5 ps 3 violating, hold WNS 12.3 ps TNS 0.0 ps 0 violating
   flat_timing: FF setup WNS 226.8 ps TNS 0.0 ps 0 violating, hold WNS -22.0 ps TNS -496.1 ps 71 violating

After the pending list was rewritten, a rerun of the checks that had failed (slack, electrical, lvs,
routing, levels, clocks, ir and faults) left every miss on the list: routing, lvs and levels pass, and
the rest are open. With the drc run, every check has now run on route 4's final database; the whole
configuration has not run again in one piece since the list changed.
