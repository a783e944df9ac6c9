Top route 6, second ECO with wider margins, built in a work area started empty
==============================================================================

The second ECO stage (``make top-eco2``) of top route 6, run again with a wider repeater margin and
then with a setup margin through the views, after runs/top_eco_2 left flat timing -15.8 ps at SS.
Both runs were made by ``make signoff`` in a fresh clone whose ``build/`` had started empty (see Work
area below), on commits 6f3c06a (run A) and 6aa4fcb (run B).

Run A: repeater margin 40 ps
----------------------------

In runs/top_eco_2 the stage put a repeater on the bank input nets that flat timing found within 10 ps
of setup, and the full route then moved a neighbouring net from at least +10 ps to -15.8 ps. Run A
lists every driver within 40 ps instead (``TOP_ECO2_FLAT_MARGIN``):

.. code-block:: text

   flat_timing: SS setup WNS -17.3 ps TNS -37.1 ps 3 violating, hold WNS 7.8 ps
   bank drivers  63 top cells drive bank inputs on setup paths under 40 ps, 0 bank-to-bank links left out
   eco2: 63 bank input drivers listed, 41 repeaters
   eco2 after repair: setup 7.3 ps, hold 8.0 ps
   eco2: 82 new or resized cells, 160 nets with new guides

The 41 nets had 60.2 to 269.5 ps at their bank inputs (median 81.4). The detailed route converged in
16 passes, 1 h 01 min 39 s on 12 threads (17465, 4535, 3750, 349, 151, 78, 42, 40, 40, 5, 5, 1, 1, 1,
1, 0). Sign-off ended in SIGNOFF OPEN with 30 checks passed and only IR open ('tool:'), setup +1.6 ps
at SS and hold +6.4 ps at FF. Flat timing:

.. code-block:: text

   flat_timing: SS setup WNS -9.7 ps TNS -17.2 ps 3 violating, hold WNS 22.1 ps TNS 0.0 ps 0 violating
   flat_timing: SS signoff setup WNS 1.6 ps, hold WNS 25.0 ps
   flat_timing: FF setup WNS 226.2 ps TNS 0.0 ps 0 violating, hold WNS 6.1 ps TNS 0.0 ps 0 violating

All three misses run from ``u_router.g_insert[1].u_skid.head_stamp[0]`` to ``u_bank7/u_insert``
(``write_age[11]`` -9.7 ps, ``stage2_mask[6]`` -6.1 ps, ``stage2_tag[11]`` -1.4 ps). The slow edges at
the bank pins are gone (33.9 to 56.0 ps where the repeaters stand). What is left is the part of each
path inside the bank that the views hold at one value: the bank's input and hold buffers (97 ps on
``stage2_mask[6]``) and the capture clock. The launching register is clocked 571 ps after the edge
through its slot's clock gate, and the bank's register 459 ps after it at SS. Flat timing reads these
paths about 11 ps below the views, and the route took 5.7 ps from the ECO's own figure (+7.3 to +1.6).

Run B: setup margin 25 ps
-------------------------

Run B keeps the 40 ps repeater margin and repairs setup through the views at 25 ps of margin (was 5),
and hold after setup, since the hold repair keeps the setup slack that it finds. A trial of the repair
on the same database, without routing, reached:

.. code-block:: text

   eco2 after setup repair: setup 21.4 ps, hold -3.1 ps
   Resized 50 instances: 19 up, 0 up match, 0 down, 31 VT
   Unable to repair all setup violations.
   Inserted 30 hold buffers.
   eco2 after repair: setup 21.4 ps, hold 8.0 ps
   eco2: 116 new or resized cells, 253 nets with new guides

The stage on commit 6aa4fcb:

.. code-block:: text

   eco2 after bank repeaters: setup -30.7 ps, hold -3.1 ps
   Resized 50 instances: 19 up, 0 up match, 0 down, 31 VT
   eco2 after setup repair: setup 21.4 ps, hold -3.1 ps
   Inserted 30 hold buffers.
   eco2 after repair: setup 21.4 ps, hold 8.0 ps
   eco2: 116 new or resized cells, 253 nets with new guides

The detailed route converged in 12 passes, 47 min 18 s on 12 threads (17342, 4309, 3732, 422, 179, 32,
19, 19, 1, 1, 1, 0). ``make signoff`` then ran the final stage, sign-off of both levels, the project's
own checks and the hand-off. Sign-off of the bank ended in SIGNOFF PASS (30 checks) and of the top in
SIGNOFF OPEN, 30 checks passed and only IR open ('tool:'). Flat timing:

.. code-block:: text

   flat_timing: SS setup WNS -4.9 ps TNS -4.9 ps 1 violating, hold WNS 22.1 ps TNS 0.0 ps 0 violating
   flat_timing: SS signoff setup WNS 4.3 ps, hold WNS 24.6 ps
   flat_timing: FF setup WNS 224.2 ps TNS 0.0 ps 0 violating, hold WNS 6.1 ps TNS 0.0 ps 0 violating
   flat_timing: FF signoff setup WNS 224.2 ps, hold WNS 7.0 ps

The miss left is ``stage2_mask[6]`` of ``u_bank7`` from the same skid register, through
``u_bank7/ins_mask[6]``. The setup repair left it alone, since through the views it had more than the
21.4 ps that the repair reached. On the final database, timed as the ECO times it (views and the final
SPEF at SS), the path reads +16.5 ps to the bank pin, where flat timing reads -4.9 ps to the register: a
gap of 21.4 ps on this path, against about 11 ps on the paths of run A. In flat timing the repeater takes
61.9 ps and the bank's first hold buffer 50.7 ps.

.. list-table:: Route 6 after its second ECO: runs/top_eco_2 and runs A and B
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - top_eco_2 (2c49dd7)
     - Run A (6f3c06a)
     - Run B (6aa4fcb)
   * - repeaters, changed cells, nets with new guides
     - 7, 46, 90
     - 41, 82, 160
     - 41, 116, 253
   * - detailed route, passes and time on 12 threads
     - 11, 1 h 19 min 44 s (beside other runs)
     - 16, 1 h 01 min 39 s
     - 12, 47 min 18 s
   * - sign-off setup at SS, TT, FF
     - +6.0, +153.5, +230.5 ps
     - +1.6, +154.2, +226.2 ps
     - +4.3, +153.8, +224.2 ps
   * - sign-off hold at SS, TT, FF
     - +25.1, +14.0, +5.8 ps
     - +25.0, +13.9, +6.4 ps
     - +24.6, +13.6, +7.0 ps
   * - flat setup at SS, hold at FF
     - -15.8 ps (1), +5.8 ps
     - -9.7 ps (3), +6.1 ps
     - -4.9 ps (1), +6.1 ps
   * - sign-off verdict
     - OPEN, 29 passed, IR open
     - OPEN, 30 passed, IR open
     - OPEN, 30 passed, IR open
   * - port skew, register clock pin slew at TT
     - 44.4, 23.3 ps
     - 46.1, 23.3 ps
     - 43.8, 23.7 ps
   * - own clock report, worst tree pin at SS, TT, FF
     - 44.0, 33.8, 30.3 ps
     - 45.4, 35.2, 31.4 ps
     - 44.4, 34.2, 31.4 ps, 0 of 2,708 over 60
   * - logic cells, SLVT share, wire length
     - 23,152, 18.1%, 411,999 um
     - 23,186, 18.1%, 412,139 um
     - 23,186, 18.1%, 412,373 um
   * - IR drop, sign-off ('tool:') and own check at the bank pins
     - 3.10% and 2.83%; 1.07% and 1.14%
     - 3.10% and 2.83%; 1.07% and 1.14%
     - 3.10% and 2.83%; 1.07% and 1.14%

In run B the project's own checks on the final databases pass except flat timing at SS: clock report at
every corner at both levels, scan shift through all chains of both levels with the planted inverted link
failing exactly its chain, four-state reset simulation, floorplan checks of both levels, SLVT share, the
macro check, and the IR check at the bank pins with its planted fault failing (4.28% and 4.51% at four
times the bank power).

Open
----

- Flat setup at SS, -4.9 ps on one path into ``u_bank7``. The ECO repairs setup through the views, which
  cannot see the gap on this path, and a single margin for every path is either too small for it or
  makes the repair work on paths that need none. A repair that takes its list of paths and the amount
  from flat timing, or views written with the slew that the top's wires put on the bank's inputs, would
  close it at its cause; the second changes the top from synthesis on.
- IR drop at sign-off stays 'tool:' (3.10% and 2.83%), as on sign-off 1.6d before; tried again on the
  database of runs/top_eco_2 at the start of this work, with the same figures.

A trial at a setup margin of 40 ps
----------------------------------

The stage of run B was run once more with a setup margin of 40 ps, in a scratch work area on the same
first ECO's database and driver list, and routed on 6 threads (not the flow's 12, so not a result of the
flow). The repair resized 138 cells (103 VT swaps), swapped 24 pin pairs and cloned one gate, and read
+20.6 ps through the views: 197 changed cells and 453 nets with new guides. The route converged in 15
passes (1 h 18 min). Flat timing of its extraction, without the final stage:

.. code-block:: text

   flat_timing: SS setup WNS -49.5 ps TNS -553.5 ps 34 violating, hold WNS 22.1 ps TNS 0.0 ps 0 violating
   flat_timing: FF setup WNS 217.8 ps TNS 0.0 ps 0 violating, hold WNS 6.1 ps TNS 0.0 ps 0 violating

On the worst path, the same as in run B, ``_19973_`` (``AOI21x1``) took 79.6 ps where it took 36.6 ps
in run B: the repair had hung the cloned gate (``clone12688``, ``AO221x1``) on its output net. The ECO
times a new net without parasitics until the final extraction, so it did not see the clone's wire. A
wider margin through the views is therefore not the way on; the 25 ps of run B stand.

A route that keeps the unchanged wires
--------------------------------------

Beside run A, the same ECO was routed in one session with every unchanged net's wires kept and the
guides of all nets in place (a scratch copy of the stage, not in the flow, 3 threads). It converged in
7 passes (1584, 561, 521, 54, 9, 9, 0) with 4 h 39 min of processor time, against 8 h 39 min for the
full route of run A. Its extraction, however, left two drivers partly annotated, which flat timing
refuses: ``_15476_/Y`` and ``place8067/Y``, both into ``_29292_`` (``OR3x1``), whose inputs A and B the
setup repair had swapped (the one pin swap of that ECO; run B made 16). The stage finds the nets to route
again by their pin counts and by new, resized or moved cells, so a pin swap escapes it. Where every wire is
removed, as in the stage, the router connects the swapped pins from the guides, and sign-off's routing and
lvs checks pass; a route that keeps the unchanged wires leaves the old wires on the swapped pins. Routing only the changed nets around the wires kept, as the
guides of those nets alone, had not converged (runs/top_eco_2).

Guard on a bad input
--------------------

The stage was run by hand once (``flow/top/eco2.tcl`` through the flow's ``run`` target, in a scratch
work area on the first ECO's database) with a driver list that names a cell missing from the database.
It stopped as it must:

.. code-block:: text

   [ERROR FLW-0942] eco2: flat timing names _no_such_cell_, which is not in the database
   Error: eco2.tcl, 100 FLW-0942

The stage's other guards, FLW-0946 (guides missing for a changed net) and FLW-0947 (router violations
left), have not been seen failing on a bad input.

Work area
---------

The clone's ``build/`` was empty at commit ced0f27, where make built, one target after another, the
bank and its sign-off, the top through global route, its detailed route and its first ECO, each
database byte-identical to the work area of the figures before (runs/top_eco_2; the global route equal
in content, with objects in another order). Runs A and B were ``make signoff`` in the same work area after each
commit: every stage through the first ECO was kept by its input stamps, and the second ECO, the final
stage, both sign-off runs, the project's own checks and the hand-off were built again. A whole
``make signoff`` from an empty ``build/`` takes about 7 h 20 min on this machine (bank 75 min, top to
global route 57 min, detailed route 72 min, first ECO 90 min, second ECO about 75 min, final stage,
sign-off and own checks about 50 min).
