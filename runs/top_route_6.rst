Top route 6: the clock tree placed by its clock pins
====================================================

Route 6 is the top of routes 4 and 5 (same synthesis, floorplan and placement, on the views of bank route 4)
with a new tree stage and an ECO stage after the detailed route. It was built by ``make top-final`` in
``build/top`` from commit 5e32756 (tree stage) and c3e2e71 (ECO stage, and the final stage's SPEF with the
cut resistances; the final database before the ECO was built with that SPEF setting, without the ECO).

Cause
-----

Route 5's sign-off still put 318 clock pins over 60 ps at TT. The over pins sat on leaf nets 60 to 100 um
long with 7 to 12 registers and a flat bounding box (``clknet_leaf_27_clk_spine_regs``: 12 loads over
100.4 x 1.3 um). A dump of one subtree right after the tree builder, before legalisation, showed why.
For the 79 registers of one insert skid slot, spread over x = 2 to 94 um and y = 72 to 80 um, the tree
builder's log reads a horizontal first split of a 68 x 5.6 region, but it put every buffer of the subtree
at x = 5.4 um with y from 40 to 112 um. Legalisation then moved them into the spine at the band's west end
(up to 59 um). Its grouping of registers into leaves follows the band (each leaf's registers within 12 to
28 um), so each leaf net carried the band's length from its buffer.

.. code-block:: text

   [INFO CTS-0024]  Normalized sink region: [(1.58963, 53.3037), (69.8719, 58.9037)].
    Level 1
       Direction: Horizontal
   DUMP before_dp clkbuf_3_0__f_u_router.g_insert\[0\].u_skid.slot1_clk PLACED 5.4,87.2
   DUMP before_dp clkbuf_3_7__f_u_router.g_insert\[0\].u_skid.slot1_clk PLACED 5.4,39.9
   DUMP after_dp  clkbuf_3_0__f_u_router.g_insert\[0\].u_skid.slot1_clk PLACED 3.9,76.7

Every subtree of the top is such a band, since the spine is 24.3 um high and 496 um long.

Fix
---

The tree stage keeps the tree builder's topology and places it again (``flow/top/clock_place.tcl``,
``clock_leaves.tcl``, ``clock_balance.tcl``, run from the stage's second hook):

1. The tree builder's 47 delay buffers and 175 dummy loads are taken out, since they balanced its own
   placement.
2. The eight bank clock pins move onto the spine's root net. Their own tree makes them the latest group
   wherever they hang, and every other group would then be padded up to them.
3. Every tree buffer moves to the centre of the clock pins at the end of its branch, bottom up; each
   register then goes to the nearest leaf of its subtree (at most 16 a leaf), and the buffers move again.
4. A repeater goes halfway to every clock load more than 45 um from its driver (54 repeaters).
5. Each group (the free registers, each clock gate's registers, each bank with its 228.8 ps of own
   insertion) is padded with ``BUFx4`` steps up to the latest, in three passes.

Trials on route 4's placement, judged on the estimate after the tree (clock wires on M5, slow corner):

.. list-table:: Estimate after the tree, 1,792 registers of the top
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - mean (ps)
     - 5% to 95% (ps)
     - over 62.5 ps from the mean
     - clock pins over 60 ps (SS)
   * - route 5's tree stage
     - 527
     - 467 to 581
     - 80
     - 427
   * - buffers placed, tree builder's delays kept
     - 542
     - 488 to 623
     - 206
     - 33
   * - placed, delays taken out, groups padded
     - 557
     - 546 to 572
     - 0
     - 24
   * - and repeaters over 45 um
     - 667
     - 657 to 696
     - 2
     - 0
   * - and registers to the nearest leaf
     - 667
     - 657 to 695
     - 0
     - 0
   * - and the banks on the root net (the flow)
     - 550
     - 535 to 573
     - 0
     - 0

Moving the banks up the tree took 117 ps off the mean, since the banks had been the latest group.

Global and detailed route
-------------------------

.. code-block:: text

   clock_balance: clk 1792 registers, mean 550.9, 5% 534.5, 95% 572.6, 0 more than 62.5 ps from the mean
   clock_tree: worst register pin slew 31.7 at u_bank4/clk (estimate, SS)
   after the tree: Inserted 2162 hold buffers (route 5: 2721)
   global route: no overflow (M2 38.9%, M3 20.7%, M4 42.9%, M5 6.0%, M6 15.9%, M7 0.6%), 448,372 um
   after repair at global route: setup WNS +55.3 ps against the 70 ps margin, hold +10.0 ps (409 buffers)
   detailed route: 0 violations after 19 passes, 1 h 14 min 33 s alone at 12 threads (route 5: 1 h 58 min)

Sign-off before the ECO
-----------------------

Sign-off ran on the final database before the ECO (``--only`` with its own ``--out``, drc and the
function checks left out):

.. list-table:: Sign-off, route 5 against route 6 before the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Route 5
     - Route 6 before the ECO
   * - clock pin slew at TT (limit 60 ps)
     - 119.0 ps, 318 of 1,868 over
     - 26.0 ps, none over
   * - port skew at SS, TT and FF (limit 62.5 ps)
     - 86.3, 77.6, 70.9 ps (53, 4 and 3 registers over)
     - 58.7, 47.3, 39.8 ps (none over)
   * - signal slew at SS
     - none over
     - none over
   * - setup at SS
     - -33.3 ps
     - +21.6 ps
   * - hold at TT and FF
     - -23.4 and -40.5 ps
     - +0.6 and -5.7 ps (8 endpoints, scan inputs in the merge unit)

The project's clock report, which judges every corner, found 11 tree pins over 60 ps at SS (worst
99.2 ps at ``clkbuf_leaf_18_clk_spine_regs/A``), all on the net of ``clkbuf_2_3__f_clk_spine_regs``
(10 leaf buffers). The estimate after the tree read 57.7 ps there: the clock wires are estimated on M5,
while the routed leaf and branch nets run largely on M2 to M4 with a via stack at every pin.

ECO
---

The ECO stage (``flow/top/eco.tcl``) extracts the routed database as sign-off does (the platform's cut
resistances set on the technology's cut layers, which the extraction rules leave out), and then:

.. code-block:: text

   eco before: setup 21.6 ps, hold -5.7 ps, 10 clock pins over 57 ps
   eco: 2 clock buffer steps up, 1 clock nets split
   Inserted 23 hold buffers.
   eco: 57 new or resized cells, 114 nets to route again

A first version gave the detailed router guides for the 114 changed nets alone, which it then routed
alone (track assignment on 1,246 wires where a full route has about 120,000). It left 1,077 violations
after its first pass and about 500 after its third, against wires of nets that had no guide, and was
stopped. The ECO of top route 2 had routed every net again for another reason: a routed database loads
without a global route, so ``global_route -start_incremental`` and ``-end_incremental`` route every net
globally and hand the detailed router a guide for each. The stage now routes the whole design again from
the new guides (``TOP_ECO_ROUTE = all``).

The ECO's detailed route of the whole design converged without violations after 15 passes in 1 h 35 min
on 12 threads, beside other runs (17177, 4787, 3966, 635, 199, 87, 39, 30, 26, 26, 17, 17, 1, 1, 0).

After the ECO
-------------

``make top-final`` then ran on the ECO's database. Sign-off ran on its timing, clock, electrical,
routing, lvs, equivalence, gate-level simulation, structure, crossing and constraint checks (``--only``
with their own ``--out``), and each passed except hold at FF. drc, grid, macros, power and IR were not
run after the ECO.

.. list-table:: Route 6 before and after its ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - setup at SS, TT, FF
     - +21.6, +166.8, +238.3 ps
     - +0.4, +150.9, +221.8 ps
   * - hold at SS, TT, FF
     - +13.7, +0.6, -5.7 ps (8 endpoints)
     - +7.8, +2.9, -3.1 ps (1 endpoint)
   * - port skew at SS, TT, FF (limit 62.5 ps)
     - 58.7, 47.3, 39.8 ps
     - 44.2, 36.0, 30.5 ps
   * - register clock pin slew at TT (sign-off)
     - 26.0 ps
     - 24.0 ps
   * - own clock report, tree pins over 60 ps at SS, TT, FF
     - 11, 7, 3 (worst 99.2 ps)
     - 0, 0, 0 (worst 45.2, 35.3, 32.3 ps)
   * - flat timing, setup at SS and hold at FF
     - -37.0 ps (7), -5.7 ps (8)
     - -17.3 ps (3), -3.1 ps (1)
   * - scan shift simulation, 40 chains
     - pass
     - pass
   * - logic cells, SLVT share
     - 23,061, 18.1%
     - 23,115, 18.1%

The one hold miss left (``u_merge.m_age[1]`` QN to ``u_retire_flush.flush_age_q[4]`` SI) and the loss of
setup come from the ECO's full route: its repairs were judged on the route before it. Setup at SS is now
set by ``u_bank3/res_valid`` to ``u_merge.m_age[1]``.

Project checks before the ECO
-----------------------------

.. code-block:: text

   flat_timing: SS setup WNS -37.0 ps TNS -73.2 ps 7 violating, hold WNS 13.7 ps TNS 0.0 ps 0 violating
   flat_timing: FF setup WNS 238.3 ps TNS 0.0 ps 0 violating, hold WNS -5.7 ps TNS -21.7 ps 8 violating
   scan: 40 chains, 19036 flops, 0 failed, SCAN PASS
   check_vt: 23061 logic cells, SLVT share 18.1% (at most 25%)
   ir_top: VDD worst 7.50 mV (1.072% of 0.7 V, limit 1.50%) at bank pins of u_bank2: pass
   ir_top: VSS worst 8.01 mV (1.144% of 0.7 V, limit 1.50%) at bank pins of u_bank4: pass
   clock_report: slow clk: 11 of 2706 pins over 60; typical: 7; fast: 3 (worst 99.2, 84.5, 78.8 ps)

The worst flat path runs from an insert skid register through the insert address mux into
``u_bank7/u_insert/stage2_tag[20]``. It loses 58 ps against sign-off through the bank's views: an
``INVx1`` drives the long wire to the bank's pin (202 ps), and inside the bank the first hold buffer sees
that slow edge (87 ps). Sign-off's setup at SS, through the views, is +21.6 ps on the same database. Hold
at FF misses on the same eight scan inputs in flat timing as in sign-off, and no path inside a bank misses.

The rest of sign-off on the same database (drc, lvs, equiv, the gate-level simulations, crossings, grid,
power, sdc and the exception checks) passes. IR drop reads 3.10% and 2.83% at the banks, as before
('tool:' row). The checks that depend only on the RTL and the bench (bench, coverage, mutants) and the
planted floorplan faults were not run on route 6; the RTL is unchanged since release 1.0, where they pass.

Open
----

- Hold at FF, -3.1 ps on one scan input after the ECO. Another ECO round repairs it, but costs another
  route of the whole design, and the ECO's own margins should allow for that route.
- Flat setup at SS, -17.3 ps on three paths into the banks after the ECO: the ECO repairs setup through
  the views, which does not reach them. Its setup margin, or a limit on the drive of the cells that feed
  a bank pin, must come from this correlation.
- drc, grid, macros, power and IR on the database after the ECO.
- The ECO stage's route of the changed nets alone, which would take minutes instead of an hour.
