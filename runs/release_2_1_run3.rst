Release 2.1 run, third run: the top laid out again for both register port mends
================================================================================

This run lays the top out once for both register port mends. The first (commit 7dceecd) keeps the read
data register through a core reset. The second (commit 8b8c4a4) stops the ``clk`` side from serving a
held request a second time after a core reset: the front end withholds a held request once its
``rp_ack`` has risen and fallen, until the host lowers ``rp_req``. The bank's RTL and flow are unchanged.

The run is in a fresh clone with ``build/`` a link to a new folder, into which the bank's stages and the
platform were copied from the second run's build folder. The bank's stamps key their inputs by content,
so every bank stage is kept, and the top is built from its synthesis. The stages' own thread counts
apply (top flow up to its route 6, top routes 12). The run goes stage by stage through ``make`` targets,
so that each stage can be read before the next starts.

Register port mend
------------------

The top bench's run ``reset_regport`` now also sweeps a held ID read and a MODE write, each followed at
once by the next access, with ``rp_req`` lowered 0 to 6 ``rp_clk`` edges after ``rp_ack`` and ``rst_n``
falling at its minimum length 0 to 24 ``clk`` cycles after the rise of ``rp_req`` (350 points). On the
front end before the mend it fails::

   ERROR cycle 28122: unmapped read after the ID read, rp_req lowered 3 edges after rp_ack, rst_n 12 cycles after rp_req: rp_rdata 0x4c445100, expected 0
   ERROR cycle 28162: ID read, rp_req lowered 3 edges after rp_ack, rst_n 13 cycles after rp_req: 2 acknowledges for one request
   BENCH FAIL 10 errors, stopped in cycle 31266

and, with the ID half left out in a scratch copy, the MODE half fails too (``MODE read after the MODE
write of 1, hold 3, rst_n 18 cycles after rp_req: rp_rdata 0x00000001, expected 0x00000000``). With the
mend every run of ``make tb-top`` passes, ``reset_regport`` in 10.8 s (2.3 s before), and ``make xprop``
passes. Of the sweep's 175 points for each access, 44 have ``rp_ack`` risen while the host still holds
``rp_req`` at the end of the reset, the case of the fault; 7 reach ``rp_ack`` rising on the second
``rp_clk`` edge of the reset.

Sign-off's function checks of the top on the mended RTL (``signoff run signoff/ldq_top.toml --only
lock,design,bench,coverage`` and ``--only mutants``) pass. The mutant check catches 29 of 30 mutants and
19 of 20 in control logic, as in release 2.0, and names two survivors: bit 2 of one bank entry's age
stuck at 0, and one inverted term of the merge stage's age comparator for the pin flush at eviction
port 4. The bench's run ``evict`` now tries every age bit of both ways of one set in each bank against
an older newcomer, and its run ``flush`` puts a pin flush one age bit either side of an eviction in the
eviction's cycles 3 to 5 (commit ed37589). Each hand-made copy of a mutant then fails its run
(``ERROR cycle 14262: bank 5 set 53: load 2052 in way 0 and load 2051 gave no eviction of 2052``;
``ERROR cycle 13448: bank 4: eviction of load 1034 lost to a flush at 1035 in cycle 3``), and
sign-off's mutant check catches 30 of 30 and 20 of 20 in control logic. Bench and coverage pass (445
of 445 lines, 157 of 157 branches); the two runs take about 1.5 s more.

Clock gates split by cluster
----------------------------

The second run failed port skew on the snoop queue slots' registers (runs/release_2_1_run2). Each slot's
clock gate drove three bank select registers at x = 145 um and 35 registers at x = 340 to 380 um through
one gated net. The tree stage now copies a gate whose registers fall into two clusters more than 50 um
apart, and the copy drives the smaller cluster (commit 61315a8). The largest gap under any other gate on
that run's placement was 23.8 um. On this run's placement the stage split the same four gates::

   [INFO FLW-0976] clock gates: u_router.u_snoop_queue.g_slot\[1\].g_inner.u_data_gate.u_icg split, 3 of 38 registers 185 um away
   [INFO FLW-0977] clock gates: 4 split by cluster
   [INFO FLW-0975] clock gates: 33 moved to the centre of their registers, 1737 um in all
   [INFO FLW-0952] clock_balance: clk_spine target 654.9 ps, 77 of 78 groups padded with 523 BUFx4_ASAP7_75t_L
   [INFO FLW-0953] clock_balance: clk_spine 78 groups, latency 630.5 to 660.5 ps
   [INFO FLW-0956] clock_balance: clk 1792 registers, mean 645.5, 5% 629.1, 95% 659.4, 0 more than 62.5 ps from the mean

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank stages and views
     -
     - kept by their stamps (copied from the second run)
   * - top synthesis, floorplan, placement at 61315a8
     - 16:26
     - new netlist (one more register in the register port's front end)
   * - top tree stage
     - 16:59:35
     - target 654.9 ps, then 660.5 ps; registers' latency 645.5 ps mean, 629.1 ps at 5% and 659.4 ps at
       95%, 0 registers more than 62.5 ps from the mean (23 in the second run); bank clock pins -0.0 to
       +6.9 ps against it; setup -385.3 ps at the start of the stage's repair and -16.2 ps after it
       (worst the clock gating check of snoop queue slot 1's gate), -19.7 ps at the stage's end; 2,470
       hold buffers, hold +8.4 ps
   * - top global route at 61315a8
     - 17:39:45
     - failed: 5 overflows after 30 congestion iterations (M4 3, M6 2), each one track over in a spine cell
       at x = 222 to 226 um, y = 61 to 75 um, 507,398 um (477,423 um in the second run)
   * - top global route at 7712d56
     - 18:34:32
     - no overflow, 499,399 um before repair and 508,668 um after; 33 buffers on 18 nets for slew, 18
       setup endpoints repaired to the 70 ps margin, 85 hold buffers to the 10 ps margin; 32 min 43 s,
       most of it in congestion iterations; read separately at SS on the stage's estimate: setup +67.2
       ps, TNS 0
   * - top detailed route (12 threads), first start
     - stopped
     - started at 18:34:34 and still running at 21:20, when the session had to end: 11 passes
       (23130, 7231, 6436, 1524, 812, 571, 298, 244, 159, 120, 77); the second run's route stood at 46
       after the same number of passes and ended at 0 after 17
   * - top detailed route (12 threads), second start from the kept global route
     - 01:42:24
     - 0 violations after 22 passes in 4 h 2 min 51 s; the first 11 passes gave the same counts as the
       first start; then 33, 33, 6, 6, 5, 5, 5, 5, 3, 3, 0; the last violations were M3 shorts between
       signal wires and the grid's via stacks in the spine at x = 213 to 263 um, y = 70 to 75 um;
       454,546 um of wire, 395,800 vias
   * - top first ECO at 7712d56
     - 01:47:31
     - failed in its setup repair: read on the route's extraction at SS, setup -71.6 ps (the clock gating
       check of snoop queue slot 1's gate), hold -3.6 ps, 3 clock pins over 57 ps; 1 clock buffer
       stepped up, 1 hold buffer, then rebuffering stopped with RSZ-0074 at -20.3 ps
   * - top first ECO at 87c4545
     - stopped
     - started at 02:09 with the setup repair not buffering nets; its repair gave the scratch copy's
       figures (setup +5.0 ps at SS on its estimate), 107 new or resized cells and 307 nets to route
       again, and 2 inner clock nets guided on M4 to M7; its detailed route started at 02:17 and was
       still running when the session had to end
   * - top first ECO at 87c4545, second start
     - 07:15:40
     - started at 03:43:56 from the kept route; the same repair as the stopped start (setup +5.0 ps at SS
       on its estimate, hold +5.1 ps, 107 new or resized cells, at most 2.4 um moved); detailed route in
       three attempts: the first two stopped in their third pass with DRT-1231 (04:48 and 06:00), the
       third, with the wires of both listed pins' nets removed, ended with 0 violations after 5 passes
       (1,672, 587, 551, 16, 0) in 1 h 13 min 30 s; the stage took 3 h 31 min 44 s
   * - top second ECO at 87c4545
     - running
     - read on the first ECO's extraction at SS: setup -17.9 ps (the clock gating check of snoop queue
       slot 1's gate again), hold -7.2 ps; one bank input driver listed, no
       repeater; setup repaired to +26.1 ps (4 cells resized, 2 pin swaps), then hold to +8.0 ps (1 hold
       buffer), after which setup read +15.2 ps; 88 new or resized cells and 181 nets to route again;
       its detailed route started at 07:26

Global route
------------

The first global route of this placement ended with congestion::

   M4              521325        229893           44.10%             1 /  0 /  3
   M6              751583        145476           19.36%             1 /  0 /  2
   Total          3750060        789020           21.04%             2 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

The five cells lie in the spine just west of the centre channel, where every horizontal wire between
the two halves of the die passes, and the count stayed between four and six from the 20th iteration
on. M4 to M7 carry no cell pins, so the flow's derating of the horizontal M4 and M6 was lowered from
0.15 and 0.10 to 0.10 and 0.05 (commit 7712d56), and the global route was run again from the kept tree
stage. That raised the resources that the router reports for M4 and M6 by only 0.13% and 0.12%
(522,021 against 521,325 on M4), so the change did not open the cells by much. The second route went
from 101 cells over at its 5th congestion iteration and 3 at its 15th to none, and it ended without
overflow::

   M4              522021        232294           44.50%             0 /  0 /  0
   M6              752452        145105           19.28%             0 /  0 /  0
   Total          3751625        777204           20.72%             0 /  0 /  0

At its 20th iteration four cells over a north bank at x = 229 to 231 um, y = 107.7 um, were still one
track over, which the last iterations cleared. This route therefore passed narrowly, and the congestion
west of the centre channel is a property of this placement that the detailed route and the ECOs meet.

First ECO
---------

On the route's own extraction the first ECO read setup at -71.6 ps at SS, where the global route's
estimate had read +67.2 ps. The worst path is the clock gating check of snoop queue slot 1's gate,
which stands at x = 363.9 um among its 35 registers; the split copy for the other 3 stands at x = 149.9
um. The enable path crosses the spine west of the centre channel three times, all at y = 62 to 64 um:
from ``_26132_`` at x = 138.5 um east to ``_26134_`` at 333.8 um, back west to ``_32066_`` at 144.5 um,
and east again to the gate, through repeaters at 171.3, 232.9 and 294.9 um (17 to 22 fF each). It
arrives with a 63.9 ps transition, so the gate's setup time reads 76.3 ps. The global route's estimate
missed this by 139 ps; the route of those wires through the congested spine was not read further.
The gate's clock pin sees the edge 459.3 ps into the cycle and the launching register's 656.2 ps, so the
enable has 196.9 ps less than a period, as a gate ahead of its registers gives it. Two data paths into
slot 2 read -5.6 and -5.5 ps; every other endpoint met timing.

The repair stepped up one clock buffer and added one hold buffer. Its setup repair then stopped with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21566_/Y' and net '_05154_' at grid (117135, 72675): found route to 1 pins, expected 2

Rebuffering builds a net's buffer tree from the net's global route. The message says that this net's
route inside the ECO's incremental global route reached only one of its two pins; the net kept its
detailed wires, which that route does not rebuild. The second run's first ECO
read +11.8 ps before its repair and so never rebuffered. A scratch copy of the stage, run on the same
database with ``-skip_buffering`` on the setup repair, reached +5.0 ps (its 5 ps margin, less 0.03 ps)
with 94 cells resized (30 up, 64 in Vt), 21 pin swaps and 2 clones; hold then read -1.7 ps, which the
second ECO repairs at its 8 ps margin. The first ECO's setup repair therefore no longer buffers nets
(commit 87c4545), as the second ECO's already did not.

First ECO's detailed route
--------------------------

The first ECO at 87c4545 was started again from the kept route, since the stopped start had written no
stamp. Its repair repeated the stopped start's figures. Its detailed route stopped twice in its third
pass, each time about 2 min into the pass, with::

   [ERROR DRT-1231] Pin u_router.g_store\[1\].u_queue.g_slot\[1\].data_q\[15\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_router.g_store\[0\].u_queue.head_data\[10\]$_DFF_P_/SE does not have access point

and the stage routed again each time with the wires of that pin's net removed as well (``_03091_``, then
the scan enable net ``net9428``). The first two passes of all three attempts gave the same counts
(1,670 or 1,672, then 587). The third attempt ended without violations. The two stopped attempts cost 2 h
10 min of the stage's 3 h 32 min.

Neither flop nor any cell within 3 um of it differs between the route's database and the ECO's placed
database (same master, place and orientation), so the ECO's cells do not explain these stops, as in
route 7 (runs/guards_1). The router's pin access step reported every pin of the 608 unique instances with
access points (``#stdCellPinNoAp = 0``). In the router's source the message is given when none of a pin's
access points lies inside the route box of the worker that holds the pin's net; a net whose kept wires
meet the pin away from its access points, near a worker's edge, would meet that condition. That the
kept wires do so was not checked, so the cause is still not established.

Second ECO
----------

On the first ECO's own extraction setup read -17.9 ps at SS, where the first ECO's estimate had read
+5.0 ps; the worst path is again the clock gating check of snoop queue slot 1's gate. Its enable path
is the one that crosses the spine three times (First ECO above). The second ECO's setup repair, which
only resizes and swaps pins, took it to +26.1 ps with 4 cells resized and 2 pin swaps, and its hold
repair (-7.2 ps before, at scan inputs of the merge stage) to +8.0 ps with one hold buffer, after which
setup read +15.2 ps on the stage's estimate. 88 cells are new or resized and 181 nets are routed again.

Rebuild on a new machine
------------------------

The build folder of the parts above did not survive the machine, which was replaced with an empty one
of the same kind. The run went on from an empty ``build/`` in the checkout of 3375b52, whose only change
to a stage is the first ECO's list of pins whose nets' wires its route removes from its first attempt
(``flow/top/eco_free_pins.txt``, the two pins of the DRT-1231 stops above), so that its route repeats
the third attempt at once. The stages' thread counts are unchanged (bank flow 6, top up to its route 6,
top routes 12). Every stage repeated the first build's result (times of 30 December):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank synthesis to tree stage
     - 00:50
     - ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0, as in every earlier build
   * - bank route, final stage and views (6 threads)
     - 02:00:58
     - 17 passes to 0 violations with the second run's counts (8638, 1924, ..., 0); ``final.odb``
       b7998b55d0e84be45bf72974c077b5cc as before
   * - bank sign-off (``make signoff-bank THREADS=3``), beside the top's flow
     - 02:15:01
     - ``SIGNOFF PASS ldq_bank: 30 passed``; setup +46.24 ps, hold +5.25 ps, 52.491 mW
   * - bank own checks (``make -k bank-clock-report check-macros check-floorplan check-vt-bank``)
     - 02:02:00
     - all pass: 0 of 3,800 clock pins over 60 ps at each corner (worst 56.8 ps at SS), macros, floorplan,
       SLVT share 0.3%
   * - top synthesis, floorplan, placement
     - 02:06
     -
   * - top tree stage
     - 02:20
     - the same four gates split, target 654.9 ps then 660.5 ps, 523 padding buffers, as before
   * - top global route
     - 02:40:50
     - no overflow; M4 522,021 resources and 232,294 demand, 499,399 um before repair, as before
   * - top detailed route (12 threads)
     - 04:49:00
     - 0 violations after the same 22 passes (23130, 7231, ..., 3, 3, 0), 395,800 vias, in 2 h 08 min 07 s
       (4 h 02 min 51 s on the earlier machine)
   * - top first ECO
     - 05:20:53
     - the same repair (setup -71.6 ps before it, 1 clock buffer stepped up, 1 hold buffer, 107 new or
       resized cells, 307 nets to route again); with the wires of the two listed pins' nets removed
       (``_03091_`` and ``net9428``) its route gave the third attempt's counts (1672, 587, 551, 16, 0) in
       its first, in 27 min 34 s; the stage took 31 min 40 s
   * - top second ECO
     - 06:07:18
     - the same repair as before (setup -17.9 ps and hold -7.2 ps before it, +26.1 ps after the setup
       repair, +15.2 ps and hold +8.0 ps after the hold repair, on its estimate; 88 new or resized cells,
       181 nets); routed in its first attempt, 7 passes (2374, 487, 422, 26, 19, 19, 0), in 40 min 15 s;
       the stage took 46 min 25 s

Second rebuild on a new machine
-------------------------------

The build folder of the rebuild above was lost with its machine in turn, and the next machine is of the
slower kind of the second run (runs/release_2_1_run2), 15 cores at 2.00 GHz. The run went on from an
empty ``build/`` in the checkout of 24d21e5, whose changes since 3375b52 are to records and the README
alone, so every stage's inputs are the same. The stages' thread counts are unchanged. Every stage that
ran repeated the earlier builds' result (times of 30 December):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank synthesis to tree stage
     - 15:56:34
     - ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0, as in every earlier build
   * - bank route, final stage and views (6 threads)
     - 18:12:34
     - 17 passes to 0 violations with the same counts (8638, 1924, 1401, 100, 13, 6, 6, 1, ..., 1, 0),
       252,494 vias, in 2 h 00 min 20 s; the route, final stage and views took 2 h 16 min after the
       tree stage, against 1 h 11 min on the machine of the first rebuild;
       ``final.odb`` b7998b55d0e84be45bf72974c077b5cc as before
   * - bank sign-off (``make signoff-bank THREADS=3``), beside the top's flow
     - 18:39:19
     - ``SIGNOFF PASS ldq_bank: 30 passed``; setup +46.24 ps, hold +5.25 ps, 52.491 mW
   * - bank own checks (``make -k bank-clock-report check-macros check-floorplan check-vt-bank xprop``)
     - 18:42:16
     - all pass: 0 of 3,800 clock pins over 60 ps at each corner (worst 56.8 ps at SS, 41.4 ps at TT,
       37.7 ps at FF), macros, floorplan, SLVT share 0.3%, four-state reset simulation
   * - top synthesis, floorplan, placement
     - 18:21:45
     -
   * - top tree stage
     - 18:51:36
     - the same four gates split, target 654.9 ps then 660.5 ps, 523 padding buffers, as before
   * - top global route
     - 19:28:33
     - no overflow; M4 522,021 resources and 232,294 demand, 499,399 um before repair, as before; the
       stage took 36 min 55 s (about 21 min on the machine of the first rebuild)

The top's detailed route was not started. On the machine of the first rebuild it took 2 h 08 min, and
the earlier run on a machine of this kind took 4 h 02 min 51 s for the same route, which is more than
this working session had left. The route, both ECOs, the final stage, the top's sign-off and the own
checks of the top together need about 7 h here.

Sign-off of ec6fc12 and a third ECO
-----------------------------------

A ``make signoff`` of ec6fc12 from an empty build folder, run on two other machines, took this run
through the top's route, both ECOs and the final stage, and the top's sign-off failed. Its report lines
for the failing items, as given from that run (its reports were not kept here)::

   ldq_top:electrical:slew/func/SS: 36 pins over; worst _23366_/A1 0.5798 ns (at most 0.32), _23965_/A1 0.5798 ns (at most 0.32)
   ldq_top:electrical:slew/func/TT: 21 pins over; worst _23366_/A1 0.5393 ns (at most 0.32), _23965_/A1 0.5393 ns (at most 0.32)
   ldq_top:electrical:slew/func/FF: 21 pins over; worst _23366_/A1 0.5185 ns (at most 0.32), _23965_/A1 0.5184 ns (at most 0.32)
   ldq_top:electrical: 3 more items fail
   ldq_top:record:cell_area_um2: 3246.5, recorded as 3075.9 (within 61.5)
   ldq_top:record:setup_slack_ns: -0.021661, recorded as 0.027182 (within 0.025)
   ldq_top:record:synth_cells: 18524, recorded as 17636 (within 353)
   ldq_top:slack:setup/func/SS: -0.021661 ns (at least 0), flush_age[11] to u_merge.vio_valid$_SDFF_PN0_/D; 11 of 5065 endpoints miss, by 0.07025 ns in all

The three further electrical items were not named in those lines. The record's figures are release
2.0's (runs/signoff.csv): the present RTL synthesises to 18,524 cells at the top against 17,636, so the
record is renewed only by the first sign-off of this RTL's layout that passes.

What was read here (31 December, on a machine of the slower kind): the build folder was empty again, so
the bank and the top through global route were rebuilt at ec6fc12 and repeated every earlier result
(bank ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0 and ``final.odb`` b7998b55d0e84be45bf72974c077b5cc,
bank sign-off ``SIGNOFF PASS ldq_bank: 30 passed``, top ``cts.odb`` ef716824462ff54d76aaf3dd87214d8e,
global route without overflow at 499,399 um). The top's detailed route, both ECOs and the final stage
were not run here, so the failing database itself was not read. On the global route's database, timed
on the placement estimate at SS:

- ``_23366_/A1`` and ``_23965_/A1`` are the two far loads of one branch of insert skid 1's
  ``head_age[0]``, which feeds age comparators at x = 47, 148 and 267 um along the spine. At global
  route a repair buffer at x = 169.8 um (``place8059``, BUFx3) drives that branch's 98 um to the two
  cells at x = 268 um, at 113.6 ps. Sign-off read 580 ps there after the ECOs, five times as much, and
  nearly the same at every corner (0.58, 0.54 and 0.52 ns), which is the mark of a wire rather than a
  weak driver. The neighbouring bits ``head_age[1]`` and ``[2]`` feed the same cells.
- ``flush_age[11]`` to ``u_merge.vio_valid`` has +165.3 ps at global route: the port's buffer, a repair
  buffer and five gates, with the capture register 54 ps before the clock's mean arrival.

Both items are 187 ps and a factor of five from their global route figures, far beyond what the route
moved any earlier path of this layout. The ECOs' setup repairs may remove buffers (the resizer's
``UnbufferMove`` is the first move of their sequence), and a net that an ECO joins that way is timed in
its session without parasitics; that either ECO did so on these nets was not established, since their
databases were not read. What is certain is that no stage times the second ECO's route: its repair sees
the nets that it changes without parasitics, and the final stage only fills and writes.

So a third ECO (``make top-eco3``, ``flow/top/eco3.tcl``) now stands between the second ECO and the
final stage. Each round extracts the last routed database as the earlier ECOs do, lists every net with a
pin over the slew or capacitance limit with its driver, its loads and the span of its pins, and checks
setup and hold. Where a pin is over 300 ps (or Liberty's lower limit) or either slack is under 3 ps, it
sizes up each driver of a net over 270 ps while that brings the net's pins under it, timed on the net's
own parasitics, gives a net still over a repeater halfway between its driver and the pins still over,
repairs setup at 12 ps by sizing, Vt swaps and pin swaps alone and hold at 6 ps, and routes the changed
nets around the wires kept. Two such rounds may run, and a last round only checks and reports; the
stage keeps the last routed database for sign-off to judge. Its route stage and its guards are those of
the second ECO.

The stage was tried on the bank's routed database (``5_2_route.odb`` of this rebuild, with the bank's
constraints, in a work area of its own), since no routed top was at hand. On its extraction the bank
reads setup +45.7 ps and hold +3.8 ps, and 9 pins over 280 ps (worst 290.0 ps, on a 55-load net of
the insert stage). With the thresholds lowered to 260 and 250 ps to make it act: 25 pins over, four drivers sized up
(BUFx10 to BUFx12, BUFx5 to BUFx8 in two steps, BUFx5 to BUFx6f), two repeaters, one hold buffer, hold
+6.1 ps after repair, 6 new or resized cells and 11 nets with guides. Its route of those nets on the bank
(``eco3_route.tcl``, 6 threads) went 1,039, 749, 746 and 18 violations in four passes in 34 min and
then stopped with DRT-1231 on a pin whose net's wires it had kept
(``u_entries/g_entry\[67\].u_retire_order/_52_/B``), as the top's ECO routes have done. A second
attempt with that net's wires removed, as the stage's route loop makes it, was in its first pass at
the end of the session, so the stage's route and its second round were not seen to finish there. The two new guards fail on their planted
faults on the same database: FLW-1152 on a limit report line that does not parse, and FLW-1163 on an
empty guide file (``tests/cases/guards/eco3_report.tcl`` and ``eco3_guides.tcl``; ``make
guard-eco3_report guard-eco3_guides`` runs them on a routed top).

The third ECO has not run on the top. Whether its slew repair and its setup repair by sizing clear the
items above is open until the top's route and both ECOs are built again; the setup miss on
``flush_age[11]`` may need more than sizing if its cause is a wire that an ECO joined.

Third rebuild: the route and the cause of the slew and setup misses
--------------------------------------------------------------------

The build folder of 31 December survived on the same machine (15 cores at 2.00 GHz), and the run went on
from the top's detailed route at 763591e, and from the first ECO at a772156 (times of 31 December and 1
January). The route repeated the earlier builds' route exactly:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - top detailed route (12 threads)
     - 00:33:51
     - 0 violations after the same 22 passes (23130, 7231, 6436, 1524, 812, 571, 298, 244, 159, 120, 77,
       33, 33, 6, 6, 5, 5, 5, 5, 3, 3, 0), 395,800 vias, in 4 h 06 min 44 s; ``route.odb``
       13ba86cff3dc1f5a2122210c5a6928bd
   * - top first ECO (12 threads)
     - 01:51:24
     - the same repair as before (setup -71.6 ps and hold -3.6 ps before it, 1 clock buffer stepped up,
       1 hold buffer, 94 cells resized, 21 pin swaps, 2 clones, setup +5.0 ps on its estimate; 107 new or
       resized cells, 307 nets), now with buffer removal skipped; routed in its first attempt with the
       same counts (1672, 587, 551, 16, 0), the router's part in 1 h 07 min 42 s; the stage took 1 h 17 min
       33 s; ``eco.odb`` 4a26c1746798a02363223ded8a8f9516

Read on the route's own extraction at SS (``5_4_eco_in.spef``, the first ECO's input), the two pins that
sign-off named read 205.4 ps, under the 320 ps limit: ``place8059`` (BUFx3 at x = 169.8 um) drives them
over 98.3 um, behind a chain of three repair buffers from insert skid 1's ``head_age[0]`` register
(``place8060``, BUFx2 at x = 76.2 um; ``wire11123``, BUFx12f at x = 121.7 um; ``place8059``). The failing
setup path, ``flush_age[11]`` to ``u_merge.vio_valid``, read +205.2 ps there, through the port's buffer
``input13`` (BUFx2, fanout 10) and the repair buffer ``place9344`` (BUFx6f, fanout 9). So both items were
lost after the route, in the ECOs, their routes or the final stage, and not in the route itself.

The ECOs' setup repairs allowed the resizer's buffer removal (``UnbufferMove``, the first move of their
sequence). In the resizer's source (``UnbufferMove.cc`` of OpenROAD's public repository) that move checks
fanout, capacitance and its estimate of slack, and leaves a slew check as a to-do. A probe on the bank's
routed database, timed from its extraction as the ECOs time the top, removed the five buffers whose two
nets span the most (``remove_buffers``, which joins nets as the move does) and read their former loads
again::

   probe: place2030 (span 207.523 um): its loads' worst slew 188.9 ps before, 131.9 ps after its removal as timed there, 324.2 ps on a placement estimate
   probe: u_entries/place2027 (span 191.267 um): its loads' worst slew 156.8 ps before, 131.9 ps after its removal as timed there, 463.9 ps on a placement estimate
   probe: u_entries/place2024 (span 190.39 um): its loads' worst slew 177.1 ps before, 131.9 ps after its removal as timed there, 421.7 ps on a placement estimate
   probe: u_entries/place2023 (span 184.671 um): its loads' worst slew 145.1 ps before, 131.9 ps after its removal as timed there, 404.5 ps on a placement estimate
   probe: u_entries/place2053 (span 183.248 um): its loads' worst slew 166.9 ps before, 78.3 ps after its removal as timed there, 201.3 ps on a placement estimate

A joined net keeps only the extraction of its surviving part, so a repair that removes a buffer there
takes the buffer's delay as gain and cannot see the slew of the joined wire. Both ECOs' setup repairs
now skip buffer removal (``-skip_buffer_removal``, commit a772156), as the third ECO's did from its start.
On this route that changes nothing: the first ECO's repair as committed at 763591e, run in a work area of
its own on the same route and extraction, removed no buffer and gave the same figures (94 resized, 21
pin swaps, 2 clones, 107 new or resized cells), and so did the stage with removal skipped.

The second ECO's repair as committed at 763591e was then run in a work area of its own on the first ECO's
result, with its own extraction and an empty list of bank input drivers (the stage's list of this layout
gave no repeater before). It repeated the earlier builds' figures (setup -17.9 ps and hold -7.2 ps before
it, 4 cells resized and 2 pin swaps, setup +26.1 ps, then +15.2 ps and hold +8.0 ps after the hold
repair, 88 new or resized cells); its setup repair removed no buffer either. Against the first ECO's
database it removed 0 cells, resized 3 and added 85, all hold buffers ``HB4xp67_ASAP7_75t_R`` along the
spine (``hold14745`` to ``hold14838`` among them). Two lie on the setup path that sign-off of ec6fc12
failed, timed on the first ECO's extraction with the new nets unextracted::

   input13/Y (BUFx2_ASAP7_75t_L)           fanout 4, 78.8 ps slew
   hold14838/Y (HB4xp67_ASAP7_75t_R)       134.0 ps
   place9344/Y (BUFx6f_ASAP7_75t_SL)       28.0 ps, then the comparator's five gates as on the route
   hold14766/Y (HB4xp67_ASAP7_75t_R)       86.3 ps, at u_merge.vio_valid$_SDFF_PN0_/D
   slack -1.8 ps (VIOLATED) at SS

So the setup miss of ec6fc12 comes from the second ECO's hold repair, which put 220 ps of hold buffers on
a path that had +205.2 ps at SS, and whose new nets no stage timed after their route. That repair's own
report gave setup +15.2 ps after it, which this probe does not repeat; the difference was not traced.
``HB4xp67_ASAP7_75t_R`` matches the flow's dont-use pattern ``*xp*_ASAP7*``; why the hold repair used it
was not checked.

The slow pins' net (``net8058``, ``place8059`` to ``_23366_`` and ``_23965_``) is the same in the second
ECO's placed database as on the route, with the same driver and loads, and read 205.2 ps on the first
ECO's extraction. So its 580 ps in the sign-off of ec6fc12 comes from the second ECO's route of it, the
final stage, or sign-off's own extraction; none of these was read here. Neither miss is mended yet.

Where the run stands
--------------------

Nothing of the top of this run is signed off. The build folder holds the bank's stages, views and
sign-off, and the top's stages through the first ECO, at a772156. The next part starts from ``make
top-eco2``; then ``make top-eco3`` and ``make top-final``, the top's sign-off (``make signoff-top
TOP_SIGNOFF_ARGS=--record``), the project's own checks on both final databases and the hand-off views.
The setup miss above needs a mend of the second ECO's hold repair before that run can pass, and the
slow net needs reading on the second ECO's route.
